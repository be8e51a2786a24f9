#!/usr/bin/env python3
import argparse
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

# sign-off's closing notes for the kit let a cumulative metal ratio up to 220 stand against the deck's 200
RATIO_STANDS = 220.0

# The kit deck marks a net as protected when any diffusion reaches it at the last metal level. These
# substitutions make the diode count only from the level that joins it, and point the deck at the
# kit's rule values, which it otherwise looks for beside itself.
SUBSTITUTIONS = [
    "s/area(d) > 0.16 ? 1 : 0/0/",
    's/{ var =>/{ "d" => diode, var =>/',
    "s/area(#{var})/area(d) > 0.16 ? 0 : &/",
]
SCRIPT_DIR = "s|^ *script_dir = .*|script_dir = '{deck_dir}'|"

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
METAL_RATIOS = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
VIA_RATIOS = ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]

# property that holds the figure of each rule, None where the deck reports only the shape
RULE_RATIO = {"Ant.a": None, "Ant.c": None, "Ant.g": None, "Ant.h": None, "Ant.i": None}
for metal, ratio in zip(METALS, METAL_RATIOS):
    RULE_RATIO[f"Ant.b_{metal}"] = ratio
    RULE_RATIO[f"Ant.e_{metal}"] = ratio
for via, ratio in zip(VIAS, VIA_RATIOS):
    RULE_RATIO[f"Ant.d_{via}"] = ratio
    RULE_RATIO[f"Ant.f_{via}"] = ratio

VALUE = re.compile(r"^\[#?([^\]]+)\]\s*(\w+):\s*(.*)$")


class CheckError(Exception):
    pass


class Output:
    def __init__(self, out_dir):
        self.out_dir = out_dir
        self.lines = []
        self.figures = {}

    def say(self, line):
        print(line, flush=True)
        self.lines.append(line)

    def finish(self, verdict, text):
        self.say(f"ANTENNA-STRICT {verdict}: {text}")
        self.figures["verdict"] = verdict
        self.figures["summary"] = text
        if self.out_dir.is_dir():
            (self.out_dir / "antenna_strict.txt").write_text("\n".join(self.lines) + "\n")
            (self.out_dir / "antenna_strict.json").write_text(json.dumps(self.figures, indent=1) + "\n")
        return 0 if verdict == "PASS" else 1


def derive_deck(kit_deck, strict_deck):
    deck_dir = str(kit_deck.parent)
    if "|" in deck_dir or "'" in deck_dir:
        raise CheckError(f"kit deck folder {deck_dir} cannot be written into the sed expression")
    script_dir = SCRIPT_DIR.format(deck_dir=deck_dir)
    original = kit_deck.read_text().splitlines()

    # each substitution alone must change at least one line of the kit deck
    changed = {}
    for expression in SUBSTITUTIONS + [script_dir]:
        result = subprocess.run(["sed", "-e", expression, str(kit_deck)], capture_output=True, text=True)
        if result.returncode != 0:
            raise CheckError(f"sed {expression!r} failed: {result.stderr.strip()}")
        lines = result.stdout.splitlines()
        count = sum(1 for before, after in zip(original, lines) if before != after)
        if len(lines) != len(original) or count == 0:
            raise CheckError(f"sed {expression!r} matched nothing in {kit_deck}")
        changed[expression] = count

    with open(strict_deck, "w") as deck:
        result = subprocess.run(["sed", "-e", "; ".join(SUBSTITUTIONS), "-e", script_dir, str(kit_deck)],
                                stdout=deck, stderr=subprocess.PIPE, text=True)
    if result.returncode != 0:
        raise CheckError(f"sed failed on {kit_deck}: {result.stderr.strip()}")
    return changed


def read_value(text):
    match = VALUE.match(text.strip())
    if not match:
        return None, text.strip()
    name, kind, figure = match.groups()
    if kind not in ("float", "int", "double"):
        return name, None
    try:
        return name, float(figure)
    except ValueError:
        return name, None


def shape_location(text):
    kind, _, points = text.partition(":")
    numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?(?:[eE]-?\d+)?", points)]
    if kind.strip() not in ("polygon", "box", "edge", "edge-pair", "path") or len(numbers) < 2:
        return None
    xs, ys = numbers[0::2], numbers[1::2]
    return [min(xs), min(ys), max(xs), max(ys)]


def read_report(report, top):
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"cannot read report {report}: {error}")
    if root.tag != "report-database":
        raise CheckError(f"{report} is not a report database")
    if root.findtext("top-cell") != top:
        raise CheckError(f"report {report} is for top cell {root.findtext('top-cell')}, not {top}")

    declared = set()
    for category in root.iter("category"):
        name = category.findtext("name")
        if name is not None:
            declared.add(name)
    unknown = sorted(declared - set(RULE_RATIO))
    if unknown:
        raise CheckError(f"report has categories the check does not know: {', '.join(unknown)}")
    absent = sorted(set(RULE_RATIO) - declared)
    if absent:
        raise CheckError(f"report lacks the categories {', '.join(absent)}")

    items_node = root.find("items")
    if items_node is None:
        raise CheckError(f"report {report} has no items section")
    items = []
    for node in items_node.findall("item"):
        rule = (node.findtext("category") or "").strip().strip("'")
        if rule not in RULE_RATIO:
            raise CheckError(f"item of unknown category {rule!r} in {report}")
        values = {}
        location = None
        for value in node.iter("value"):
            name, figure = read_value(value.text or "")
            if name is None:
                location = location or shape_location(figure)
            else:
                values[name] = figure
        ratio_name = RULE_RATIO[rule]
        ratio = None
        if ratio_name is not None:
            ratio = values.get(ratio_name)
            if ratio is None:
                raise CheckError(f"{rule} item at {location} has no readable {ratio_name}")
        if location is None:
            raise CheckError(f"{rule} item has no shape in {report}")
        multiplicity = int(node.findtext("multiplicity") or 1)
        items.append({"rule": rule, "cell": (node.findtext("cell") or "").strip(), "location": location,
                      "ratio_name": ratio_name, "ratio": ratio, "multiplicity": multiplicity})
    return items


def describe(item):
    x0, y0, x1, y1 = item["location"]
    line = f"{item['rule']} at ({x0:.3f},{y0:.3f};{x1:.3f},{y1:.3f})"
    if item["ratio"] is not None:
        line += f" {item['ratio_name']} {item['ratio']:.2f}"
    else:
        line += " no ratio in report"
    if item["cell"]:
        line += f" cell {item['cell']}"
    if item["multiplicity"] != 1:
        line += f" x{item['multiplicity']}"
    return line


def counted(count, word):
    return f"{count} {word}" + ("" if count == 1 else "s")


def judge(items, output):
    failing = []
    standing = []
    for item in items:
        if item["rule"].startswith("Ant.b_") and item["ratio"] <= RATIO_STANDS:
            item["verdict"] = "stands"
            standing.append(item)
        else:
            item["verdict"] = "fails"
            failing.append(item)
            output.say(describe(item))

    per_rule = {}
    for item in items:
        per_rule[item["rule"]] = per_rule.get(item["rule"], 0) + 1
    metal_ratios = [item["ratio"] for item in items if item["rule"].startswith("Ant.b_")]
    largest = max(metal_ratios) if metal_ratios else None
    shapes = {(item["cell"], tuple(item["location"])) for item in failing}

    output.figures.update({"items_per_rule": per_rule, "largest_ant_b_ratio": largest,
                           "items": items, "failing_items": len(failing), "failing_shapes": len(shapes),
                           "standing_ant_b_items": len(standing)})
    output.say("items: " + (", ".join(f"{rule} {count}" for rule, count in per_rule.items()) or "none")
               + f"; {len(standing)} Ant.b items up to {RATIO_STANDS:g} stand")

    largest_text = f"largest Ant.b ratio {largest:.2f}" if largest is not None else "no Ant.b item"
    if failing:
        failing_rules = {}
        for item in failing:
            failing_rules[item["rule"]] = failing_rules.get(item["rule"], 0) + 1
        listing = ", ".join(f"{rule} {count}" for rule, count in failing_rules.items())
        return output.finish("FAIL", f"{counted(len(failing), 'item')} on {counted(len(shapes), 'shape')} fail ({listing}), "
                                     f"{len(standing)} stand, {largest_text}")
    return output.finish("PASS", f"0 items fail, {len(standing)} Ant.b items up to {RATIO_STANDS:g} stand, "
                                 f"{largest_text}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--timeout", type=float, default=4 * 3600.0, help="seconds for the klayout run")
    args = parser.parse_args()

    out_dir = pathlib.Path(args.out).resolve()
    output = Output(out_dir)
    output.figures.update({"gds": args.gds, "top": args.top, "threads": args.threads,
                           "ratio_limit_stands": RATIO_STANDS})
    try:
        out_dir.mkdir(parents=True, exist_ok=True)

        # a report left from an earlier run must not be read as this run's, and a relative report
        # path would be taken by the deck from the folder of the layout
        report = out_dir / "antenna.lyrdb"
        report.unlink(missing_ok=True)

        gds = pathlib.Path(args.gds).resolve()
        if not gds.is_file():
            raise CheckError(f"no layout {args.gds}")
        pdk_root = os.environ.get("PDK_ROOT")
        if not pdk_root:
            raise CheckError("PDK_ROOT is not set")
        kit_deck = pathlib.Path(pdk_root) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"
        if not kit_deck.is_file():
            raise CheckError(f"no kit antenna deck {kit_deck}")
        klayout = shutil.which("klayout")
        if klayout is None:
            raise CheckError("klayout is not on PATH")

        strict_deck = out_dir / "strict.drc"
        output.figures["substitutions"] = derive_deck(kit_deck, strict_deck)

        command = [klayout, "-b", "-r", "strict.drc", "-rd", f"input={gds}", "-rd", f"topcell={args.top}",
                   "-rd", f"report={report}", "-rd", f"threads={args.threads}"]
        output.figures["command"] = command
        start = time.monotonic()
        with open(out_dir / "klayout.log", "w") as log:
            try:
                result = subprocess.run(command, cwd=out_dir, stdout=log, stderr=subprocess.STDOUT,
                                        timeout=args.timeout)
            except subprocess.TimeoutExpired:
                raise CheckError(f"klayout ran longer than {args.timeout:g} s")
        output.figures["run_seconds"] = round(time.monotonic() - start, 1)
        if result.returncode != 0:
            raise CheckError(f"klayout exited with {result.returncode}, see {out_dir / 'klayout.log'}")
        if not report.is_file():
            raise CheckError(f"klayout wrote no report {report}")

        items = read_report(report, args.top)
    except CheckError as error:
        return output.finish("FAIL", str(error))
    except Exception as error:
        return output.finish("FAIL", f"check stopped on {type(error).__name__}: {error}")
    return judge(items, output)


if __name__ == "__main__":
    sys.exit(main())
