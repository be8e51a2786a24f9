#!/usr/bin/env python3
import argparse
import csv
import json
import math
import os
import pathlib
import subprocess
import sys
from collections import defaultdict

POWER_SCALE = 1.25
LIMIT_SHARE = 0.70
BUCKET_UM = 10.0
VIA_REACH_UM = 5.0
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]

SHAPES_TCL = r"""
read_db $::env(DENSITY_ODB)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(DENSITY_SHAPES) w]
proc um {value} {
  format %.4f [expr {$value / $::units}]
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set name [$net getName]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        puts $out "wire\t$name\t[[$box getTechLayer] getName]\tstrap\t[um [$box xMin]]\t[um [$box yMin]]\t[um [$box xMax]]\t[um [$box yMax]]"
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      lassign [$box getViaXY] x y
      set cuts 0
      set low {}
      set high {}
      foreach shape [$via getBoxes] {
        set layer [$shape getTechLayer]
        set corners [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
        if {[$layer getType] eq "CUT"} {
          incr cuts
          set cut [$layer getName]
          if {![llength $low]} {
            set low [lrange $corners 0 1]
            set high [lrange $corners 2 3]
          }
          set low [list [expr {min([lindex $low 0], [lindex $corners 0])}] [expr {min([lindex $low 1], [lindex $corners 1])}]]
          set high [list [expr {max([lindex $high 0], [lindex $corners 2])}] [expr {max([lindex $high 1], [lindex $corners 3])}]]
        } else {
          puts $out "wire\t$name\t[$layer getName]\tenclosure\t[join [lmap value $corners {um $value}] \t]"
        }
      }
      if {$cuts} {
        puts $out "via\t$name\t$cut\t$cuts\t[um [lindex $low 0]]\t[um [lindex $low 1]]\t[um [lindex $high 0]]\t[um [lindex $high 1]]"
      }
    }
  }
  foreach term [$net getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        puts $out "wire\t$name\t[[$box getTechLayer] getName]\tpad\t[um [$box xMin]]\t[um [$box yMin]]\t[um [$box xMax]]\t[um [$box yMax]]"
      }
    }
  }
  foreach term [$net getITerms] {
    foreach geometry [$term getGeometries] {
      lassign $geometry layer rect
      puts $out "wire\t$name\t[$layer getName]\tcell_pin\t[um [$rect xMin]]\t[um [$rect yMin]]\t[um [$rect xMax]]\t[um [$rect yMax]]"
    }
  }
}
close $out
puts "SHAPES DONE"
"""


def fail(text):
    print(f"CURRENT-DENSITY FAIL: {text}")
    sys.exit(1)


def read_technology(path):
    """Routing and cut layers in LEF order, with their DCCURRENTDENSITY figure in mA."""
    layers = []
    kinds = {}
    limits = {}
    name = None
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        fail(f"cannot read the technology LEF: {error}")
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            name = words[1]
        elif words[0] == "END" and len(words) == 2 and words[1] == name:
            name = None
        elif name and words[0] == "TYPE":
            kinds[name] = words[1].rstrip(";")
            if kinds[name] in ("ROUTING", "CUT"):
                layers.append(name)
        # cut layers' figures are read per cut, not per um2 of cut as LEF defines them
        elif name and words[0] == "DCCURRENTDENSITY":
            if len(words) != 4 or words[1] != "AVERAGE" or words[3] != ";":
                fail(f"{path}:{number}: unread DCCURRENTDENSITY form: {line.strip()}")
            limits[name] = float(words[2])
    if not limits:
        fail(f"no DCCURRENTDENSITY in {path}")
    cut_between = {}
    for index, layer in enumerate(layers[1:-1], 1):
        below, above = layers[index - 1], layers[index + 1]
        if kinds[layer] == "CUT" and kinds[below] == kinds[above] == "ROUTING":
            cut_between[below, above] = layer
    level = {layer: index for index, layer in enumerate(layers)}
    return limits, cut_between, level


class Buckets:
    def __init__(self):
        self.cells = defaultdict(list)

    def add(self, box, item):
        for column in range(int(box[0] // BUCKET_UM), int(box[2] // BUCKET_UM) + 1):
            for row in range(int(box[1] // BUCKET_UM), int(box[3] // BUCKET_UM) + 1):
                self.cells[column, row].append(item)

    def near(self, x, y, reach=0):
        column, row = int(x // BUCKET_UM), int(y // BUCKET_UM)
        found = []
        for step_x in range(-reach, reach + 1):
            for step_y in range(-reach, reach + 1):
                found.extend(self.cells.get((column + step_x, row + step_y), ()))
        return found


def write_shapes(odb, shapes):
    if not os.path.isfile(odb):
        fail(f"{odb} is missing")
    environment = dict(os.environ, DENSITY_ODB=odb, DENSITY_SHAPES=str(shapes))
    script = shapes.with_suffix(".tcl")
    script.write_text(SHAPES_TCL)
    try:
        run = subprocess.run(["openroad", "-no_init", "-exit", str(script)], env=environment,
                             capture_output=True, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"openroad did not write the supply shapes: {error}")
    shapes.with_suffix(".log").write_text(run.stdout + run.stderr)
    if run.returncode or "SHAPES DONE" not in run.stdout:
        fail(f"openroad did not write the supply shapes, see {shapes.with_suffix('.log')}")


def read_shapes(path):
    wires = defaultdict(Buckets)
    vias = defaultdict(Buckets)
    counts = defaultdict(int)
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "wire" and len(fields) == 8:
                    box = tuple(float(value) for value in fields[4:8])
                    wires[fields[1], fields[2]].add(box, (box, fields[3]))
                elif fields[0] == "via" and len(fields) == 8:
                    box = tuple(float(value) for value in fields[4:8])
                    vias[fields[1], fields[2]].add(box, (box, int(fields[3])))
                else:
                    raise ValueError
            except ValueError:
                fail(f"{path}:{number}: unread line: {line.strip()}")
            counts[fields[0]] += 1
    if not counts["wire"]:
        fail(f"{path} holds no supply wire")
    return wires, vias


def inside(box, x, y, slack=1e-3):
    return box[0] - slack <= x <= box[2] + slack and box[1] - slack <= y <= box[3] + slack


def distance(box, x, y):
    return math.hypot(max(box[0] - x, 0, x - box[2]), max(box[1] - y, 0, y - box[3]))


def read_segments(path):
    rows = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != HEADER:
            fail(f"{path}: the header is {header}, not {HEADER}")
        for number, row in enumerate(reader, 2):
            try:
                if len(row) != 7:
                    raise ValueError
                values = [float(row[index]) for index in (1, 2, 4, 5, 6)]
                if not all(math.isfinite(value) for value in values):
                    raise ValueError
                rows.append((row[0], values[0], values[1], row[3], values[2], values[3], abs(values[4])))
            except ValueError:
                fail(f"{path}:{number}: unread line: {','.join(row)}")
    if not rows:
        fail(f"{path} holds no segment")
    return rows


def judge_net(net, rows, wires, vias, limits, cut_between, level):
    """The worst item on each layer, and the segments that matched no shape."""
    worst = {}
    pins = {}
    unmatched = []

    def keep(layer, item):
        if layer not in worst or item["ratio"] > worst[layer]["ratio"]:
            worst[layer] = item

    # a via connection stands for its share of the array's cuts
    via_rows = []
    members = defaultdict(int)
    for row in rows:
        layer0, x0, y0, layer1, x1, y1, amperes = row
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        if layer0 == layer1:
            if layer0 not in limits:
                unmatched.append(row)
                continue
            # current spreads over the widest shape that holds the segment, along its narrow side
            widths = [(min(box[2] - box[0], box[3] - box[1]), kind) for box, kind in wires[net, layer0].near(x, y) if inside(box, x, y)]
            if not widths or max(widths)[0] <= 0:
                unmatched.append(row)
                continue
            # the limit covers straps, pads and vias; a segment inside a cell's or macro's own
            # supply pin is listed apart and not judged
            grid = [entry for entry in widths if entry[1] != "cell_pin"]
            if not grid:
                width, kind = max(widths)
                value = POWER_SCALE * amperes * 1e3 / width
                item = {"value": value, "unit": "mA/um", "current_ma": amperes * 1e3, "width_um": width, "x": x, "y": y}
                if layer0 not in pins or value > pins[layer0]["value"]:
                    pins[layer0] = item
                continue
            width, kind = max(grid)
            value = POWER_SCALE * amperes * 1e3 / width
            bar = LIMIT_SHARE * limits[layer0]
            keep(layer0, {"value": value, "limit": bar, "ratio": value / bar, "unit": "mA/um", "current_ma": amperes * 1e3,
                          "width_um": width, "shape": kind, "x": x, "y": y})
            continue
        below, above = sorted((layer0, layer1), key=lambda name: level.get(name, -1))
        cut = cut_between.get((below, above))
        if cut not in limits:
            unmatched.append(row)
            continue
        arrays = [(distance(box, x, y), box, cuts) for box, cuts in vias[net, cut].near(x, y, reach=1)]
        arrays = [entry for entry in arrays if entry[0] <= VIA_REACH_UM]
        if not arrays:
            unmatched.append(row)
            continue
        _, box, cuts = min(arrays)
        members[cut, box] += 1
        via_rows.append((cut, box, cuts, amperes, x, y))

    for cut, box, cuts, amperes, x, y in via_rows:
        share = cuts / members[cut, box]
        value = POWER_SCALE * amperes * 1e3 / share
        bar = LIMIT_SHARE * limits[cut]
        keep(cut, {"value": value, "limit": bar, "ratio": value / bar, "unit": "mA/cut", "current_ma": amperes * 1e3,
                   "cuts": round(share, 2), "shape": "via", "x": x, "y": y})
    return worst, pins, unmatched


def main():
    parser = argparse.ArgumentParser(description="supply current density at 1.25 times the workload's power")
    parser.add_argument("--ir", default="build/signoff/full/ir", help="signoff's ir folder")
    parser.add_argument("--current", action="append", default=[], metavar="NET=FILE", help="one rail's table in place of the ir folder")
    parser.add_argument("--odb", help="the layout that signoff analysed (default: its layout/final.odb)")
    parser.add_argument("--shapes", help="a supply shape table in place of the layout")
    parser.add_argument("--lef", default=os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef"))
    parser.add_argument("--out", default="build/checks/current_density")
    arguments = parser.parse_args()

    ir = pathlib.Path(arguments.ir)
    if arguments.current:
        files = [tuple(entry.split("=", 1)) for entry in arguments.current]
        if any(len(entry) != 2 for entry in files):
            fail("give --current as NET=FILE")
    else:
        files = [(path.name[:-len(".current.csv")], path) for path in sorted(ir.glob("*.current.csv"))]
    if not files:
        fail(f"no NET.current.csv in {ir}")
    limits, cut_between, level = read_technology(arguments.lef)

    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    shapes = arguments.shapes
    if not shapes:
        shapes = out / "supply_shapes.tsv"
        write_shapes(arguments.odb or str(ir.parent / "layout" / "final.odb"), shapes)
    wires, vias = read_shapes(shapes)

    summary = {"power_scale": POWER_SCALE, "limit_share": LIMIT_SHARE, "nets": {}}
    failed = []
    print(f"{'rail':6} {'layer':10} {'worst':>10} {'limit':>10} {'unit':7} {'use':>6}  {'on':9} place (um)")
    for net, path in files:
        rows = read_segments(path)
        worst, pins, unmatched = judge_net(net, rows, wires, vias, limits, cut_between, level)
        if unmatched:
            layer0, x0, y0, layer1, x1, y1, amperes = unmatched[0]
            failed.append(f"{net}: segments on no shape or layer with a limit: {len(unmatched)}, such as {layer0} ({x0}, {y0}) to {layer1} ({x1}, {y1})")
        for layer in sorted(worst, key=lambda name: level.get(name, -1)):
            item = worst[layer]
            print(f"{net:6} {layer:10} {item['value']:10.4g} {item['limit']:10.4g} {item['unit']:7} {100 * item['ratio']:5.1f}%  "
                  f"{item['shape']:9} ({item['x']:.2f}, {item['y']:.2f})")
            if item["ratio"] > 1:
                failed.append(f"{net} {layer}: {item['value']:.4g} {item['unit']} at ({item['x']:.2f}, {item['y']:.2f}), "
                              f"over {item['limit']:.4g}")
        for layer in sorted(pins, key=lambda name: level.get(name, -1)):
            item = pins[layer]
            print(f"{net:6} {layer:10} {item['value']:10.4g} {'':>10} {item['unit']:7} {'':>6}  {'cell pin':9} ({item['x']:.2f}, {item['y']:.2f}), not judged")
        if not worst:
            failed.append(f"{net}: no segment was judged")
        ordered = {layer: worst[layer] for layer in sorted(worst, key=lambda name: level.get(name, -1))}
        summary["nets"][net] = {"segments": len(rows), "unmatched": len(unmatched), "layers": ordered, "cell_pins_not_judged": pins}

    (out / "current_density.json").write_text(json.dumps(summary, indent=1) + "\n")
    for text in failed:
        print(f"CURRENT-DENSITY FAIL: {text}")
    if failed:
        sys.exit(1)
    print(f"CURRENT-DENSITY PASS: {len(files)} rails within {100 * LIMIT_SHARE:.0f}% of DCCURRENTDENSITY "
          f"at {POWER_SCALE} times the workload's power")


if __name__ == "__main__":
    main()
