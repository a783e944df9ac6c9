#!/usr/bin/env python3
"""Holds a pin order table to the sides, layers and groups that the floorplan scripts place."""

import argparse
import csv
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from pin_intent import LEVELS, SUPPLY, SUPPLY_INTERFACE, SUPPLY_SIDE, interface_of  # noqa: E402

COLUMNS = ["pin", "direction", "interface", "side", "layer", "x_um", "y_um"]
# A pin is snapped to its layer's track, so it may sit up to one pitch outside its group's share.
SNAP_UM = 0.05


def read_table(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        sys.exit(f"check_pins: FAIL cannot read {path}: {error}")
    if not lines or not lines[0].startswith("# "):
        sys.exit(f"check_pins: FAIL {path} has no die line")
    words = lines[0].split()
    if len(words) != 8 or words[2] != "die":
        sys.exit(f"check_pins: FAIL {path}: bad die line '{lines[0]}'")
    level, die = words[1], [float(value) for value in words[3:7]]
    reader = csv.DictReader(lines[1:], delimiter="\t")
    if reader.fieldnames != COLUMNS:
        sys.exit(f"check_pins: FAIL {path}: columns {reader.fieldnames}, expected {COLUMNS}")
    return level, die, list(reader)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    args = parser.parse_args()

    level, die, rows = read_table(args.table)
    problems = []
    if level != args.level:
        problems.append(f"table is of {level}, not {args.level}")
    interfaces = LEVELS[args.level]
    seen = set()
    placed = {}
    supply = []
    for row in rows:
        name = row["pin"]
        if name in seen:
            problems.append(f"{name} listed twice")
        seen.add(name)
        if row["interface"] == SUPPLY_INTERFACE:
            supply.append(name)
            if row["side"] != SUPPLY_SIDE or row["layer"] != SUPPLY[args.level]:
                problems.append(f"{name} is a supply pin on {row['side']} {row['layer']}, "
                                f"expected {SUPPLY_SIDE} {SUPPLY[args.level]}")
            continue
        interface, rank = interface_of(args.level, name)
        if interface is None:
            problems.append(f"{name} belongs to no interface that the floorplan places")
            continue
        if row["interface"] != interface.name:
            problems.append(f"{name} is listed under '{row['interface']}', placed with '{interface.name}'")
        if row["side"] != interface.side:
            problems.append(f"{name} ({interface.name}) is on the {row['side']} side, expected {interface.side}")
        if row["layer"] not in interface.layers:
            problems.append(f"{name} ({interface.name}) is on {row['layer']}, expected {' or '.join(interface.layers)}")
        try:
            x, y = float(row["x_um"]), float(row["y_um"])
        except ValueError:
            problems.append(f"{name} has no position")
            continue
        along = x if interface.side in ("north", "south") else y
        if interface.span:
            low = die[0] + interface.span[0] * (die[2] - die[0]) - SNAP_UM
            high = die[0] + interface.span[1] * (die[2] - die[0]) + SNAP_UM
            if not low <= along <= high:
                problems.append(f"{name} ({interface.name}) at {along:.3f} um is outside {low:.3f} to {high:.3f}")
        placed.setdefault(interface.side, []).append((along, interfaces.index(interface), rank, name))

    for name in ("VDD", "VSS"):
        if name not in supply:
            problems.append(f"no supply pin {name}")
    for interface in interfaces:
        if not any(item[1] == interfaces.index(interface) for pins in placed.values() for item in pins):
            problems.append(f"no pin of {interface.name}")

    # Order along each edge
    for side, pins in placed.items():
        actual = [item[3] for item in sorted(pins)]
        expected = [item[3] for item in sorted(pins, key=lambda item: (item[1], item[2]))]
        if actual != expected:
            index = next(i for i, (a, b) in enumerate(zip(actual, expected)) if a != b)
            problems.append(f"{side} edge out of order at pin {index}: {actual[index]} where {expected[index]} belongs")

    signals = sum(len(pins) for pins in placed.values())
    if problems:
        for problem in problems[:10]:
            print(f"check_pins: FAIL {args.level}: {problem}")
        if len(problems) > 10:
            print(f"check_pins: FAIL {args.level}: {len(problems) - 10} more")
        sys.exit(1)
    sides = ", ".join(f"{len(pins)} {side}" for side, pins in sorted(placed.items()))
    print(f"check_pins: pass {args.level}: {signals} signal pins ({sides}) in {len(interfaces)} groups in order, "
          f"supply {' '.join(sorted(supply))} on {SUPPLY[args.level]}")


if __name__ == "__main__":
    main()
