#!/usr/bin/env python3
"""Holds an abstract LEF to its macro, supply pins and obstructions, and to the pin table's signal pins."""

import argparse
import csv
import re
import sys
from pathlib import Path

SLIVER_UM = 0.05


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--design", required=True)
    parser.add_argument("--supply-layer", required=True)
    parser.add_argument("--pins", required=True, help="pin order table of the same database")
    args = parser.parse_args()

    try:
        text = Path(args.lef).read_text()
        rows = list(csv.DictReader(Path(args.pins).read_text().splitlines()[1:], delimiter="\t"))
    except OSError as error:
        sys.exit(f"check_lef: FAIL {error}")

    problems = []
    macro = re.search(rf"^MACRO {re.escape(args.design)}\n(.*?)^END {re.escape(args.design)}\n", text, re.M | re.S)
    if not macro:
        sys.exit(f"check_lef: FAIL {args.lef} has no MACRO {args.design}")
    body = macro.group(1)
    pins = dict(re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.M | re.S))

    size = re.search(r"^  SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    if not size:
        sys.exit(f"check_lef: FAIL {args.lef} gives no SIZE")
    width, height = float(size.group(1)), float(size.group(2))

    # pdngen also makes pin shapes where rails and straps of other layers meet the die edge. Those
    # slivers may stand, and any other shape off the supply layer fails.
    straps = {}
    slivers = 0
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if name not in pins:
            problems.append(f"no pin {name}")
            continue
        if not re.search(rf"^\s+USE {use} ;", pins[name], re.M):
            problems.append(f"{name} is not USE {use}")
        straps[name] = 0
        for layer, shapes in re.findall(r"LAYER (\S+) ;\n((?:\s+RECT [^\n]*\n)+)", pins[name]):
            for rect in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", shapes):
                x0, y0, x1, y1 = map(float, rect)
                if layer == args.supply_layer:
                    straps[name] += 1
                elif min(x1 - x0, y1 - y0) <= SLIVER_UM and (x0 <= 0 or y0 <= 0 or x1 >= width or y1 >= height):
                    slivers += 1
                else:
                    problems.append(f"{name} has a shape on {layer} at {x0} {y0} {x1} {y1}")
        if not straps[name]:
            problems.append(f"{name} has no shape on {args.supply_layer}")

    if not re.search(r"^  OBS\n(.*?)^  END\n", body, re.M | re.S):
        problems.append("no OBS section")

    signals = {row["pin"] for row in rows if row["interface"] != "supply"}
    listed = set(pins) - {"VDD", "VSS"}
    if signals != listed:
        missing, extra = sorted(signals - listed), sorted(listed - signals)
        problems.append(f"signal pins differ from the pin table: missing {missing[:5]}, extra {extra[:5]}")
    for name in listed:
        if not re.search(r"^\s+LAYER \S+ ;", pins[name], re.M):
            problems.append(f"{name} has no shape")

    if problems:
        for problem in problems[:10]:
            print(f"check_lef: FAIL {args.design}: {problem}")
        sys.exit(1)
    print(f"check_lef: pass {args.design}: {len(listed)} signal pins as in the pin table, "
          f"VDD {straps['VDD']} and VSS {straps['VSS']} straps on {args.supply_layer}, "
          f"{slivers} edge slivers on other layers, obstructions present")


if __name__ == "__main__":
    main()
