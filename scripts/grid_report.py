#!/usr/bin/env python3
import argparse
import csv
import json
import pathlib
import math
import re
import sys
import tomllib

POWER_SCALE = 1.25
DROP_BUDGET_PCT = 2.0
VOLTAGE_COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
# the pads' currents must add up to the rail's current within this share
PAD_BALANCE = 0.02


def fail(text):
    print(f"GRID-REPORT FAIL: {text}")
    sys.exit(1)


def load_json(path, what):
    try:
        return json.loads(pathlib.Path(path).read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read {what} {path}: {error}")


def read_voltages(path):
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        missing = [name for name in VOLTAGE_COLUMNS if name not in (reader.fieldnames or [])]
        if missing:
            fail(f"{path} has no column {', '.join(missing)}")
        rows = []
        for number, row in enumerate(reader, 2):
            try:
                rows.append((row["Instance"].replace("\\", ""), float(row["X location"]), float(row["Y location"]),
                             float(row["Voltage"])))
            except (TypeError, ValueError):
                fail(f"{path}:{number}: unread line")
    if not rows:
        fail(f"{path} holds no instance")
    return rows


def read_pads(path, net, sources):
    """The landing pad under each feed point: the supply shape of kind pad on its layer that holds it."""
    pads = []
    try:
        lines = [line.rstrip("\n").split("\t") for line in open(path)]
    except OSError as error:
        fail(f"cannot read the supply shapes {path}: {error}")
    for layer, x, y in sources:
        found = None
        for fields in lines:
            if len(fields) != 8 or fields[0] != "wire" or fields[1] != net or fields[2] != layer or fields[3] != "pad":
                continue
            try:
                box = [float(value) for value in fields[4:]]
            except ValueError:
                fail(f"{path}: unread line: {' '.join(fields)}")
            if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                found = box
        if found is None:
            fail(f"{path} has no {net} pad on {layer} at ({x}, {y})")
        pads.append((layer, (x, y), found))
    return pads


def pad_currents(path, pads):
    """Current that leaves each pad: the sum over the grid elements with one end on the pad and the
    other off it, vias to the layer below included, since every current flows away from a feed point."""
    currents = [0.0] * len(pads)
    count = 0
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != CURRENT_HEADER:
            fail(f"{path}: the header is {header}, not {CURRENT_HEADER}")
        for number, row in enumerate(reader, 2):
            try:
                if len(row) != 7:
                    raise ValueError
                ends = [(row[0], float(row[1]), float(row[2])), (row[3], float(row[4]), float(row[5]))]
                current = abs(float(row[6]))
                if not math.isfinite(current):
                    raise ValueError
            except ValueError:
                fail(f"{path}:{number}: unread line: {','.join(row)}")
            count += 1
            for index, (layer, _, box) in enumerate(pads):
                inside = [name == layer and box[0] - 1e-3 <= x <= box[2] + 1e-3 and box[1] - 1e-3 <= y <= box[3] + 1e-3
                          for name, x, y in ends]
                if inside[0] != inside[1]:
                    currents[index] += current
    if count == 0:
        fail(f"{path} holds no element")
    return currents


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def main():
    parser = argparse.ArgumentParser(description="IR drop and current density per rail at the peak workload")
    parser.add_argument("--signoff", default="build/signoff/full", help="signoff's output folder")
    parser.add_argument("--density", default="build/checks/current_density/current_density.json")
    parser.add_argument("--rails", help="rail_current.py's summary, for the Metal1 rails solved between their via stacks")
    parser.add_argument("--config", default="signoff/larch_hdrc.toml", help="sign-off configuration, for the feed points")
    parser.add_argument("--shapes", default="build/checks/current_density/supply_shapes.tsv",
                        help="supply shapes written by current_density.py, for the landing pads")
    parser.add_argument("--run", default="an unnamed run", help="the run that the figures come from")
    parser.add_argument("--out", default="build/checks/grid_report.rst")
    arguments = parser.parse_args()

    folder = pathlib.Path(arguments.signoff)
    report = load_json(folder / "report.json", "the sign-off report")
    figures = report.get("figures", {})
    missing = [name for name in ("power_mw", "ir_drop_pct", "ir_drop_mv") if name not in figures]
    if missing:
        fail(f"{folder / 'report.json'} has no figure {', '.join(missing)}")
    ir = report.get("checks", {}).get("ir")
    if not ir or not ir.get("items"):
        fail(f"{folder / 'report.json'} has no ir check")
    drops = {item["name"].split("/", 1)[1]: item for item in ir["items"] if item["name"].startswith("drop/")}

    files = sorted((folder / "ir").glob("*.voltage.csv"))
    if not files:
        fail(f"no NET.voltage.csv in {folder / 'ir'}")
    voltages = {path.name[:-len(".voltage.csv")]: read_voltages(path) for path in files}
    density = load_json(arguments.density, "the current density summary")
    if not density.get("nets"):
        fail(f"{arguments.density} holds no rail")

    rails = load_json(arguments.rails, "the rail current summary") if arguments.rails else None
    if rails is not None and not rails.get("nets"):
        fail(f"{arguments.rails} holds no rail")

    try:
        sources = tomllib.loads(pathlib.Path(arguments.config).read_text())["power"]["sources"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read the feed points of {arguments.config}: {error}")

    drop_rows = []
    current_rows = []
    pad_rows = []
    density_rows = []
    rail_rows = []
    for net, rows in voltages.items():
        item = drops.get(net)
        if item is None:
            fail(f"the ir check has no item drop/{net}")
        # signoff's item reads "1.2 % (at most 1.6), 14.4 mV at INSTANCE (x, y)"
        found = re.match(r"([\d.eE+-]+) % \(at most ([\d.eE+-]+)\), ([\d.eE+-]+) mV at (\S+) \(([^)]*)\)", item["text"])
        if not found:
            fail(f"unread ir item drop/{net}: {item['text']}")
        share, bar, millivolts = (float(value) for value in found.group(1, 2, 3))
        if share <= 0 or millivolts <= 0:
            fail(f"the ir item drop/{net} gives no drop: {item['text']}")
        supply = millivolts / share * 100 / 1e3
        ground = all(abs(voltage) < supply / 2 for _, _, _, voltage in rows)
        levels = [voltage if ground else supply - voltage for _, _, _, voltage in rows]
        average = 1e3 * sum(levels) / len(levels)
        drop_rows.append([net, f"{supply:.2f}", f"{millivolts:.3g}", f"{share:.3g}", f"{bar:.3g}",
                          f"{POWER_SCALE * millivolts:.3g}", f"{POWER_SCALE * share:.3g}", f"{DROP_BUDGET_PCT:.3g}",
                          f"{average:.3g}", f"{found.group(4)} ({found.group(5)})", item["status"]])

        # the rail carries the block's whole current, which enters at its feed points
        if net not in sources:
            fail(f"{arguments.config} gives {net} no feed points")
        drawn = figures["power_mw"] / supply
        pads = read_pads(arguments.shapes, net, sources[net])
        currents = pad_currents(folder / "ir" / f"{net}.current.csv", pads)
        fed = 1e3 * sum(currents)
        if abs(fed - drawn) > PAD_BALANCE * drawn:
            fail(f"the pads of {net} pass {fed:.1f} mA, the rail draws {drawn:.1f} mA")
        current_rows.append([net, f"{drawn:.1f}", f"{POWER_SCALE * drawn:.1f}", f"{fed:.1f}"])
        for index, ((_, (x, y), box), current) in enumerate(zip(pads, currents), 1):
            pad_rows.append([net, str(index), f"({x:.1f}, {y:.1f})",
                             f"{box[2] - box[0]:.0f} x {box[3] - box[1]:.0f}", f"{1e3 * current:.1f}",
                             f"{1e3 * POWER_SCALE * current:.1f}", f"{100e3 * current / fed:.0f}"])

        if rails is not None:
            solved = rails["nets"].get(net)
            missing = [key for key in ("worst_ma_per_um", "ratio", "drop_mv", "x", "y") if not solved or key not in solved]
            if missing:
                fail(f"{arguments.rails} gives {net} no {', '.join(missing)}")
            rail_rows.append([net, f"{solved['worst_ma_per_um']:.3g} mA/um", f"{rails['limit_ma_per_um']:.3g}",
                              f"{100 * solved['ratio']:.0f}", f"({solved['x']:.1f}, {solved['y']:.1f})",
                              f"{solved['drop_mv']:.3g}",
                              f"{100 * (POWER_SCALE * millivolts + solved['drop_mv']) / 1e3 / supply:.3g}"])

        summary = density["nets"].get(net)
        if not summary or not summary.get("layers"):
            fail(f"{arguments.density} has no figures for {net}")
        for layer, worst in summary.get("layers", {}).items():
            missing = [key for key in ("value", "unit", "limit", "ratio", "shape", "x", "y") if key not in worst]
            if missing:
                fail(f"{arguments.density} gives {net} {layer} no {', '.join(missing)}")
            density_rows.append([net, layer, f"{worst['value']:.3g} {worst['unit']}", f"{worst['limit']:.3g}",
                                 f"{100 * worst['ratio']:.0f}", worst["shape"], f"({worst['x']:.1f}, {worst['y']:.1f})"])

    lines = [
        f".. generated by make grid-report (scripts/grid_report.py) from the sign-off of {arguments.run}",
        "",
        "Power grid at the peak workload",
        "===============================",
        "",
        f"The figures come from the sign-off of {arguments.run}. The peak workload draws {figures['power_mw']:.1f} mW "
        f"in sign-off's power run at the typical corner, with the access power that the workload leaves out "
        "added to every macro from the typical Liberty access energies, so that every macro is accessed every "
        "cycle. Every current and drop below rests on that typical power and is an estimate. Each rail is fed "
        "from the chip's TopMetal2 grid at five TopMetal1 landing pads.",
        "",
        *table(["Rail", "Peak (mA)", f"{POWER_SCALE} x peak (mA)", "Through the pads (mA)"], current_rows),
        "",
        "Each pad's current is the sum over the elements of sign-off's current file that join the pad to the rest "
        "of the grid, along TopMetal1 and through the vias below it.",
        "",
        *table(["Rail", "Pad", "Feed point (um)", "Pad size (um)", "Peak (mA)", f"{POWER_SCALE} x peak (mA)",
                "Share (%)"], pad_rows),
        "",
        f"Drops are static, from sign-off's ir check, and are linear in current, so the drop at {POWER_SCALE} times "
        f"peak power is {POWER_SCALE} times the drop at peak.",
        "",
        *table(["Rail", "Supply (V)", "Peak (mV)", "Peak (%)", "Limit (%)", f"{POWER_SCALE} x peak (mV)",
                f"{POWER_SCALE} x peak (%)", "Budget (%)", "Average (mV)", "Worst instance (um)", "Check"], drop_rows),
        "",
        f"Current density is judged at {POWER_SCALE} times peak power against {100 * density['limit_share']:.0f}% of "
        "DCCURRENTDENSITY, per um of width on wires and per cut on vias. The worst item of each layer is listed.",
        "",
        *table(["Rail", "Layer", "Worst", "Limit", "Use (%)", "On", "Place (um)"], density_rows),
        "",
    ]
    if rails is not None:
        lines += [
            "The IR tool behind sign-off's ir check ties the rectangles of each cell's supply pin together at 1 milliohm, "
            "so its Metal1 figures above are those of the short rail pieces between neighbouring cells' pin stubs, with "
            "the rail under each cell shorted, and they are not the rails' current. The Metal1 rails are judged instead "
            "by the rail check that stands in for them (make rail-current): each rail is solved as a line between its "
            "via stacks, with each cell's power drawn at its pin and the tool's voltages at the stacks. The drop column "
            f"is the worst drop inside a span below its stacks at {POWER_SCALE} times peak, and the last column adds it "
            "to the worst drop.",
            "",
            *table(["Rail", "Worst", "Limit", "Use (%)", "Place (um)", "Span drop (mV)", "Sum (%)"], rail_rows),
            "",
        ]
    out = pathlib.Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines))
    print("\n".join(lines))
    print(f"GRID-REPORT DONE: {out}")


if __name__ == "__main__":
    main()
