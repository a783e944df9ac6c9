#!/usr/bin/env python3
"""Join the bank's timing models written at several input transitions into one Liberty view.

Usage: view_tables.py --library NAME --limit PS --out FILE SLEW=FILE [SLEW=FILE ...]

write_timing_model gives each input's setup and hold check as a single value at the input
transition of its session. The models must agree line for line except in those values, which
become tables over constrained_pin_transition. Each data input gets the limit as max_transition,
which is also the top's bound on the tables' range.
"""

import argparse
import re
import sys

TEMPLATE = "ldq_input_transition"
CONSTRAINT = re.compile(r"^(\s*)(rise|fall)_constraint\(scalar\) \{\s*$")
VALUES = re.compile(r'^(\s*)values\("([-0-9.eE+]+)"\);\s*$')
LIBRARY = re.compile(r"^library \((\S+)\) \{\s*$")
PIN = re.compile(r'^(\s*)pin\("([^"]+)"\) \{\s*$')
BUS = re.compile(r'^(\s*)bus\("([^"]+)"\) \{\s*$')


def fail(message):
    sys.exit(f"view_tables: FAIL {message}")


def read_models(pairs):
    models = []
    for pair in pairs:
        slew, _, name = pair.partition("=")
        try:
            value = float(slew)
        except ValueError:
            fail(f"'{pair}' is not SLEW=FILE")
        try:
            with open(name) as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            fail(f"cannot read {name}: {error}")
        models.append((value, name, lines))
    models.sort(key=lambda model: model[0])
    slews = [model[0] for model in models]
    if len(slews) < 2 or len(set(slews)) != len(slews):
        fail(f"need two or more distinct input transitions, got {slews}")
    return models


def join(models, library, limit):
    slews = [slew for slew, _, _ in models]
    first_name, first = models[0][1], models[0][2]
    for _, name, lines in models[1:]:
        if len(lines) != len(first):
            fail(f"{name} has {len(lines)} lines, {first_name} {len(first)}")

    index = ", ".join(f"{slew:.5f}" for slew in slews)
    out = []
    tables = 0
    limited = 0
    template_written = False
    current_pin = None
    number = 0
    while number < len(first):
        line = first[number]
        others = [lines[number] for _, _, lines in models[1:]]

        if LIBRARY.match(line):
            if not all(LIBRARY.match(other) for other in others):
                fail(f"line {number + 1}: library lines differ")
            out.append(f"library ({library}) {{")
            number += 1
            continue

        constraint = CONSTRAINT.match(line)
        if constraint:
            if any(other != line for other in others):
                fail(f"line {number + 1}: constraint groups differ")
            indent, edge = constraint.groups()
            values = []
            for _, name, lines in models:
                found = VALUES.match(lines[number + 1])
                if not found:
                    fail(f"{name} line {number + 2}: no single value after a scalar constraint")
                values.append(float(found.group(2)))
            if any(lines[number + 2] != first[number + 2] for _, _, lines in models[1:]):
                fail(f"line {number + 3}: constraint groups close differently")
            out.append(f"{indent}{edge}_constraint({TEMPLATE}) {{")
            out.append(f'{indent}  index_1("{index}");')
            out.append(f'{indent}  values("{", ".join(f"{value:.5f}" for value in values)}");')
            out.append(first[number + 2])
            tables += 1
            number += 3
            continue

        if any(other != line for other in others):
            fail(f"line {number + 1} differs outside the checks: '{line.strip()}'")

        # Template beside the library's own
        if not template_written and re.match(r"^\s*(type \(|cell \()", line):
            out.extend([f"  lu_table_template({TEMPLATE}) {{",
                        "    variable_1 : constrained_pin_transition;",
                        f'    index_1("{index}");',
                        "  }"])
            template_written = True

        out.append(line)
        pin = PIN.match(line)
        if pin:
            current_pin = pin.group(2)
        elif BUS.match(line):
            current_pin = None
        elif current_pin and line.strip() == "direction : input;":
            # The limit goes in after the direction; a clock pin is told by the next line.
            following = first[number + 1].strip() if number + 1 < len(first) else ""
            if following != "clock : true;":
                indent = line[:len(line) - len(line.lstrip())]
                out.append(f"{indent}max_transition : {limit:.5f};")
                limited += 1
        number += 1

    if not template_written:
        fail("no type or cell group to place the template before")
    if tables == 0:
        fail("no scalar checks found")
    if limit < slews[-1] * 0.5 or limit > slews[-1]:
        fail(f"limit {limit} ps lies outside the upper half of the tables' range (up to {slews[-1]} ps)")
    return out, tables, limited


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--library", required=True)
    parser.add_argument("--limit", required=True, type=float)
    parser.add_argument("--out", required=True)
    parser.add_argument("models", nargs="+")
    arguments = parser.parse_args()
    models = read_models(arguments.models)
    out, tables, limited = join(models, arguments.library, arguments.limit)
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    slews = ", ".join(f"{slew:g}" for slew, _, _ in models)
    print(f"view_tables: {arguments.out}: {tables} check tables over {slews} ps, "
          f"max_transition {arguments.limit:g} ps on {limited} data input pins")


if __name__ == "__main__":
    main()
