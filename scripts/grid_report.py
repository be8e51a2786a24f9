#!/usr/bin/env python3
import argparse
import csv
import json
import pathlib
import re
import sys

POWER_SCALE = 1.25
DROP_BUDGET_PCT = 2.0
VOLTAGE_COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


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

    drop_rows = []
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
                          f"{POWER_SCALE * share:.3g}", f"{DROP_BUDGET_PCT:.3g}", f"{average:.3g}",
                          f"{found.group(4)} ({found.group(5)})", item["status"]])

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
        "Power grid at the peak workload",
        "===============================",
        "",
        f"The workload draws {figures['power_mw']:.1f} mW. Drops are static, from signoff's ir check on "
        f"{report.get('name', 'the block')}, and are linear in current, so the drop at {POWER_SCALE} times peak power "
        f"is {POWER_SCALE} times the drop at peak.",
        "",
        *table(["Rail", "Supply (V)", "Worst (mV)", "Worst (%)", "Limit (%)", f"{POWER_SCALE} x peak (%)",
                "Budget (%)", "Average (mV)", "Worst instance (um)", "Check"], drop_rows),
        "",
        f"Current density is judged at {POWER_SCALE} times peak power against {100 * density['limit_share']:.0f}% of "
        "DCCURRENTDENSITY, per um of width on wires and per cut on vias. The worst item of each layer is listed.",
        "",
        *table(["Rail", "Layer", "Worst", "Limit", "Use (%)", "On", "Place (um)"], density_rows),
        "",
    ]
    if rails is not None:
        lines += [
            "The IR tool ties the rectangles of each cell's supply pin together at 1 milliohm, so its Metal1 figures "
            "above are those of the rail gaps between cells. Each rail is also solved as a line between its via stacks, "
            "with each cell's power drawn at its pin and the tool's voltages at the stacks. The drop column is the worst "
            f"drop inside a span below its stacks at {POWER_SCALE} times peak, and the last column adds it to the worst drop.",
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
