#!/usr/bin/env python3
import argparse
import csv
import json
import os
import pathlib
import re
import sys
from collections import defaultdict

from current_density import LIMIT_SHARE, POWER_SCALE, read_technology, write_shapes

RAIL_LAYER = "Metal1"
STACK_CUT = "Via1"
RAIL_REACH_UM = 2.5


def fail(text):
    print(f"RAIL-CURRENT FAIL: {text}")
    sys.exit(1)


def sheet_resistance(path, layer):
    name = None
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split("#")[0].split()
        if len(words) == 2 and words[0] == "LAYER":
            name = words[1]
        elif name == layer and words[:2] == ["RESISTANCE", "RPERSQ"] and len(words) >= 3:
            return float(words[2])
    fail(f"no RESISTANCE RPERSQ for {layer} in {path}")


def supply_volts(log, ground=False):
    try:
        text = pathlib.Path(log).read_text()
    except OSError as error:
        fail(f"cannot read {log}: {error}")
    found = re.search(r"^Supply voltage\s*:\s*(\S+) V", text, re.M)
    if not found or (float(found.group(1)) <= 0 and not ground):
        fail(f"{log} gives no supply voltage")
    return float(found.group(1))


def read_power(path, prefix):
    watts = {}
    others = {}
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        if not reader.fieldnames or not {"instance", "total_w"} <= set(reader.fieldnames):
            fail(f"{path} has no instance and total_w columns")
        for number, row in enumerate(reader, 2):
            try:
                power = float(row["total_w"])
            except (TypeError, ValueError):
                fail(f"{path}:{number}: unread line")
            # macros draw their current through their own supply pins, not the rails
            if row.get("cell", "").startswith(prefix):
                watts[row["instance"]] = power
            else:
                others[row["instance"]] = power
    if not watts:
        fail(f"{path} lists no {prefix}* cell")
    return watts, others


def read_rails(path, net):
    rails = []
    stacks = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 8 or fields[0] not in ("wire", "via"):
                fail(f"{path}:{number}: unread line")
            if fields[1] != net:
                continue
            box = tuple(float(value) for value in fields[4:8])
            if fields[0] == "wire" and fields[2] == RAIL_LAYER and fields[3] == "strap" and box[2] - box[0] > 10 * (box[3] - box[1]):
                rails.append(box)
            elif fields[0] == "via" and fields[2] == STACK_CUT:
                stacks.append(box)
    if not rails:
        fail(f"{path} holds no {RAIL_LAYER} rail of {net}")
    by_rail = defaultdict(list)
    for box in stacks:
        middle = (box[1] + box[3]) / 2
        for index, rail in enumerate(rails):
            if rail[1] <= middle <= rail[3] and box[2] > rail[0] and box[0] < rail[2]:
                by_rail[index].append((max(box[0], rail[0]), min(box[2], rail[2])))
                break
    return rails, by_rail


def read_sinks(path, rails, watts, volts):
    """Each cell's pin on the net, as a current on the nearest rail."""
    rows = defaultdict(list)
    centres = defaultdict(list)
    for index, rail in enumerate(rails):
        centres[round((rail[1] + rail[3]) / 2, 3)].append(index)
    levels = sorted(centres)
    unplaced = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            fail(f"{path}: the header is {header}")
        for number, row in enumerate(reader, 2):
            try:
                name, _, layer, x, y, voltage = row
                x, y, voltage = float(x), float(y), float(voltage)
            except ValueError:
                fail(f"{path}:{number}: unread line")
            name = name.replace("\\", "")
            if layer != RAIL_LAYER or name not in watts:
                continue
            level = min(levels, key=lambda value: abs(value - y))
            rail = next((index for index in centres[level] if rails[index][0] <= x <= rails[index][2]), None)
            if abs(level - y) > RAIL_REACH_UM or rail is None:
                if watts[name] > 0:
                    unplaced.append(name)
                continue
            amperes = watts[name] / volts
            rows[rail].append((x, amperes, voltage))
    return rows, unplaced


def stack_potential(sinks, start, end, ground):
    """The tool's voltage at a stack, from the pins within a few um of it."""
    near = [voltage for x, _, voltage in sinks if start - RAIL_REACH_UM <= x <= end + RAIL_REACH_UM]
    if not near:
        return None
    value = sum(near) / len(near)
    return -value if ground else value


def judge_rail(rail, stacks, sinks, ohms_per_um, ground):
    """Worst current and in-span drop along one rail, solved as a line between its via stacks."""
    stacks = sorted(stacks)
    merged = []
    for start, end in stacks:
        if merged and start <= merged[-1][1] + 1.0:
            merged[-1] = (merged[-1][0], max(end, merged[-1][1]))
        else:
            merged.append((start, end))
    sinks = sorted(sinks)
    worst = {"amperes": 0.0, "x": rail[0], "drop": 0.0, "blind": 0}

    def keep(amperes, x):
        if abs(amperes) > worst["amperes"]:
            worst.update(amperes=abs(amperes), x=x)

    if not merged:
        return None
    # rail ends beyond the outer stacks
    keep(sum(amperes for x, amperes, _ in sinks if x < merged[0][0]), merged[0][0])
    keep(sum(amperes for x, amperes, _ in sinks if x > merged[-1][1]), merged[-1][1])
    for (left_start, left), (right, right_end) in zip(merged, merged[1:]):
        inside = [(x, amperes) for x, amperes, _ in sinks if left < x < right]
        length = right - left
        potential_left = stack_potential(sinks, left_start, left, ground)
        potential_right = stack_potential(sinks, right, right_end, ground)
        if potential_left is None or potential_right is None:
            worst["blind"] += 1
            continue
        through = (potential_left - potential_right) / (ohms_per_um * length)
        # the drop below the line between the two stacks comes from the cells alone
        feed = sum(amperes * (right - x) for x, amperes in inside) / length
        keep(through + feed, left)
        drop = 0.0
        place = left
        for x, amperes in inside:
            drop += feed * ohms_per_um * (x - place)
            place = x
            worst["drop"] = max(worst["drop"], drop)
            feed -= amperes
            keep(through + feed, x)
    return worst


def main():
    parser = argparse.ArgumentParser(description="rail current from the cells' power between via stacks")
    parser.add_argument("--ir", required=True, help="signoff's ir folder")
    parser.add_argument("--power", help="signoff's power/instances.tsv (default: beside the ir folder)")
    parser.add_argument("--shapes", help="supply shape table written by current_density.py")
    parser.add_argument("--odb", help="the layout, when no shape table is given")
    parser.add_argument("--lef", default=os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef"))
    parser.add_argument("--cells", default="sg13g2_", help="name prefix of the kit's standard cells")
    parser.add_argument("--out", default="build/checks/rail_current")
    arguments = parser.parse_args()

    ir = pathlib.Path(arguments.ir)
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    limits, _, _ = read_technology(arguments.lef)
    if RAIL_LAYER not in limits:
        fail(f"no DCCURRENTDENSITY for {RAIL_LAYER}")
    bar = LIMIT_SHARE * limits[RAIL_LAYER]
    rsh = sheet_resistance(arguments.lef, RAIL_LAYER)
    shapes = arguments.shapes
    if not shapes or (arguments.odb and not pathlib.Path(shapes).is_file()):
        if not arguments.odb:
            fail("give --shapes or --odb")
        shapes = out / "supply_shapes.tsv"
        write_shapes(arguments.odb, shapes)
    watts, others = read_power(arguments.power or ir.parent / "power" / "instances.tsv", arguments.cells)
    volts = supply_volts(ir / "VDD.log")

    nets = sorted(path.name[:-len(".voltage.csv")] for path in ir.glob("*.voltage.csv"))
    if not nets:
        fail(f"no NET.voltage.csv in {ir}")
    summary = {"power_scale": POWER_SCALE, "limit_ma_per_um": bar, "other_instances_w": sum(others.values()), "nets": {}}
    failed = []
    print(f"{'rail':6} {'worst':>10} {'limit':>10} {'unit':7} {'use':>6}  {'drop':>8}  place (um)")
    for net in nets:
        rails, stacks = read_rails(shapes, net)
        sinks, unplaced = read_sinks(ir / f"{net}.voltage.csv", rails, watts, volts)
        if not sinks:
            failed.append(f"{net}: no cell pin lies on a rail")
            continue
        ground = supply_volts(ir / f"{net}.log", ground=True) == 0
        worst = None
        unfed = 0
        blind = 0
        for index, rail in enumerate(rails):
            if index not in sinks:
                continue
            ohms_per_um = rsh / (rail[3] - rail[1])
            result = judge_rail(rail, stacks.get(index, []), sinks[index], ohms_per_um, ground)
            if result is None:
                unfed += 1
                continue
            blind += result["blind"]
            result["y"] = (rail[1] + rail[3]) / 2
            result["width"] = rail[3] - rail[1]
            result["density"] = POWER_SCALE * result["amperes"] * 1e3 / result["width"]
            result["drop_mv"] = POWER_SCALE * result["drop"] * 1e3
            if worst is None or result["density"] > worst["density"]:
                worst = result
            if summary["nets"].get(net, {}).get("drop_mv", 0.0) < result["drop_mv"]:
                summary["nets"].setdefault(net, {})["drop_mv"] = result["drop_mv"]
        if unplaced:
            failed.append(f"{net}: {len(unplaced)} cells with power on no rail, such as {unplaced[0]}")
        if blind:
            failed.append(f"{net}: {blind} spans between via stacks with no pin voltage at a stack")
        if unfed:
            failed.append(f"{net}: {unfed} rails with cells and no via stack")
        if worst is None:
            failed.append(f"{net}: no rail was judged")
            continue
        ratio = worst["density"] / bar
        drop_mv = summary["nets"][net]["drop_mv"]
        print(f"{net:6} {worst['density']:10.4g} {bar:10.4g} {'mA/um':7} {100 * ratio:5.1f}%  {drop_mv:6.3f}mV  ({worst['x']:.2f}, {worst['y']:.2f})")
        summary["nets"][net].update(rails=len(rails), cells=sum(len(row) for row in sinks.values()), worst_ma_per_um=worst["density"],
                                    current_ma=POWER_SCALE * worst["amperes"] * 1e3, x=worst["x"], y=worst["y"], ratio=ratio)
        if ratio > 1:
            failed.append(f"{net} {RAIL_LAYER}: {worst['density']:.4g} mA/um at ({worst['x']:.2f}, {worst['y']:.2f}), over {bar:.4g}")

    (out / "rail_current.json").write_text(json.dumps(summary, indent=1) + "\n")
    for text in failed:
        print(f"RAIL-CURRENT FAIL: {text}")
    if failed:
        sys.exit(1)
    print(f"RAIL-CURRENT PASS: {len(nets)} nets' {RAIL_LAYER} rails within {100 * LIMIT_SHARE:.0f}% of DCCURRENTDENSITY "
          f"at {POWER_SCALE} times the workload's power")


if __name__ == "__main__":
    main()
