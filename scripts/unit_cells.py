#!/usr/bin/env python3
import argparse
import re
import sys

NOT_LOGIC = re.compile(r"sg13g2_(buf|dlygate|tie)")
FLOP = re.compile(r"sg13g2_s?dfr")


def main():
    parser = argparse.ArgumentParser(description="logic cells of each unit from the statistics of flow/synth_units.tcl")
    parser.add_argument("stat")
    arguments = parser.parse_args()

    text = open(arguments.stat).read()
    parts = re.split(r"^=== (.*) ===$", text, flags=re.M)
    units = {}
    for name, body in zip(parts[1::2], parts[2::2]):
        if name == "design hierarchy":
            continue
        instance = name.split("$", 1)[1] if "$" in name else name
        path = instance.split(".")
        unit = re.sub(r"\[\d+\]", "[*]", path[1]) if len(path) > 1 else path[0]
        entry = units.setdefault(unit, {"instances": set(), "logic": 0, "flops": 0})
        entry["instances"].add(path[1] if len(path) > 1 else path[0])
        for count, cell in re.findall(r"^\s+(\d+)\s+\S+\s+(sg13g2_\w+)$", body, flags=re.M):
            if NOT_LOGIC.match(cell):
                continue
            entry["logic"] += int(count)
            if FLOP.match(cell):
                entry["flops"] += int(count)
    total = sum(entry["logic"] for entry in units.values())
    if total == 0:
        print(f"UNIT-CELLS FAIL: no cell counts read from {arguments.stat}")
        sys.exit(1)

    rows = sorted(units.items(), key=lambda item: -item[1]["logic"])
    print(f"{'Unit':14s} {'Instances':>9s} {'Logic cells':>11s} {'Flops':>6s} {'Share':>6s}")
    for unit, entry in rows:
        print(f"{unit:14s} {len(entry['instances']):9d} {entry['logic']:11d} {entry['flops']:6d} {100 * entry['logic'] / total:5.1f}%")
    print(f"{'total':14s} {'':9s} {total:11d} {sum(entry['flops'] for entry in units.values()):6d}")


if __name__ == "__main__":
    main()
