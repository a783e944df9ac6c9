#!/usr/bin/env python3
"""Join the bank's timing models written at several input transitions into one Liberty view.

Usage: view_tables.py --library NAME --limit PS --out FILE [--checks SLEW=FILE ...] SLEW=FILE [SLEW=FILE ...]

write_timing_model gives each input's setup and hold check as a single value at the input
transition of its session. The models must agree line for line except in those values, which
become tables over constrained_pin_transition, and with --checks over related_pin_transition too. Each data input gets the limit as max_transition,
which is also the top's bound on the tables' range.

write_timing_model leaves the derates out of the checks. With --checks, every check comes instead
from a file of the timer's values at the same transition (pin, check, edge, clock transition, value
without derates, value with them), the first clock transition being the models' ideal edge. The values without derates must equal the model's, and the file and the model
must hold the same checks.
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
TIMING_TYPE = re.compile(r"^\s*timing_type : (\S+);\s*$")
CAPACITANCE = re.compile(r"^\s*capacitance : ([-0-9.eE+]+);\s*$")
CHECK_TYPES = {"setup_rising": "setup", "hold_rising": "hold"}
MATCH_TOLERANCE = 0.05


def fail(message):
    sys.exit(f"view_tables: FAIL {message}")


def read_lines(name):
    try:
        with open(name) as handle:
            return handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {name}: {error}")


def split_pair(pair):
    slew, _, name = pair.partition("=")
    try:
        return float(slew), name
    except ValueError:
        fail(f"'{pair}' is not SLEW=FILE")


def read_checks(pairs):
    files = {}
    for pair in pairs:
        slew, name = split_pair(pair)
        if slew in files:
            fail(f"two check files at {slew:g} ps")
        checks = {}
        for number, line in enumerate(read_lines(name), 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            form = "not 'pin check edge clock_transition nominal derated'"
            try:
                pin, check, edge = fields[0], fields[1], fields[2]
                clock, nominal, derated = float(fields[3]), float(fields[4]), float(fields[5])
            except (IndexError, ValueError):
                fail(f"{name} line {number}: {form}")
            if len(fields) != 6 or check not in ("setup", "hold") or edge not in ("rise", "fall"):
                fail(f"{name} line {number}: {form}")
            by_clock = checks.setdefault((pin, check, edge), {})
            if clock in by_clock:
                fail(f"{name} line {number}: {pin} {check} {edge} at clock {clock:g} ps given twice")
            by_clock[clock] = (nominal, derated)
        if not checks:
            fail(f"{name} holds no checks")
        files[slew] = (name, checks)
    clocks = None
    for slew, (name, checks) in files.items():
        for key, by_clock in checks.items():
            found = sorted(by_clock)
            if clocks is None:
                clocks = found
            if found != clocks:
                fail(f"{name}: {' '.join(key)} at clock transitions {found}, others at {clocks}")
    if clocks[0] != 0:
        fail(f"the first clock transition is {clocks[0]:g} ps; the models' edge is 0")
    return files, clocks


def read_models(pairs):
    models = []
    for pair in pairs:
        value, name = split_pair(pair)
        models.append((value, name, read_lines(name)))
    models.sort(key=lambda model: model[0])
    slews = [model[0] for model in models]
    if len(slews) < 2 or len(set(slews)) != len(slews):
        fail(f"need two or more distinct input transitions, got {slews}")
    return models


def pin_block(lines, start, indent):
    """Whether the pin group opening at start holds a timing group, and its capacitance."""
    timed = False
    capacitance = None
    for line in lines[start + 1:]:
        if line == f"{indent}}}":
            break
        if line.strip() == "timing() {":
            timed = True
        found = CAPACITANCE.match(line)
        if found and capacitance is None:
            capacitance = float(found.group(1))
    return timed, capacitance


def join(models, library, limit, check_files, clocks):
    slews = [slew for slew, _, _ in models]
    first_name, first = models[0][1], models[0][2]
    for _, name, lines in models[1:]:
        if len(lines) != len(first):
            fail(f"{name} has {len(lines)} lines, {first_name} {len(first)}")
    if check_files and sorted(check_files) != slews:
        fail(f"check files at {sorted(check_files)} ps, models at {slews} ps")
    used = {slew: set() for slew in check_files}
    largest_mismatch = 0.0

    index = ", ".join(f"{slew:.5f}" for slew in slews)
    clock_index = ", ".join(f"{clock:.5f}" for clock in clocks)
    out = []
    tables = 0
    limited = 0
    template_written = False
    current_pin = None
    supply_pin = False
    check_type = None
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
            for slew, name, lines in models:
                found = VALUES.match(lines[number + 1])
                if not found:
                    fail(f"{name} line {number + 2}: no single value after a scalar constraint")
                values.append(float(found.group(2)))
            if check_files:
                if current_pin is None or check_type not in CHECK_TYPES:
                    fail(f"line {number + 1}: {check_type} check outside a pin has no timer value")
                key = (current_pin, CHECK_TYPES[check_type], edge)
                for position, slew in enumerate(slews):
                    name, checks = check_files[slew]
                    if key not in checks:
                        fail(f"{name} has no {' '.join(key)}, the model at {slew:g} ps has")
                    nominal = checks[key][0][0]
                    mismatch = abs(nominal - values[position])
                    if mismatch > MATCH_TOLERANCE:
                        fail(f"{' '.join(key)} at {slew:g} ps: timer {nominal:.3f} ps without derates, "
                             f"model {values[position]:.3f} ps")
                    largest_mismatch = max(largest_mismatch, mismatch)
                    values[position] = [checks[key][clock][1] for clock in clocks]
                    used[slew].add(key)
            if any(lines[number + 2] != first[number + 2] for _, _, lines in models[1:]):
                fail(f"line {number + 3}: constraint groups close differently")
            out.append(f"{indent}{edge}_constraint({TEMPLATE}) {{")
            out.append(f'{indent}  index_1("{index}");')
            if check_files:
                out.append(f'{indent}  index_2("{clock_index}");')
                rows = ", ".join('"' + ", ".join(f"{value:.5f}" for value in row) + '"' for row in values)
                out.append(f'{indent}  values({rows});')
            else:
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
                        "    variable_1 : constrained_pin_transition;"])
            if check_files:
                out.append("    variable_2 : related_pin_transition;")
            out.append(f'    index_1("{index}");')
            if check_files:
                out.append(f'    index_2("{clock_index}");')
            out.append("  }")
            template_written = True

        out.append(line)
        pin = PIN.match(line)
        timing_type = TIMING_TYPE.match(line)
        if pin:
            current_pin = pin.group(2)
            # The models carry the supply pins as plain inputs without timing or load.
            timed, capacitance = pin_block(first, number, pin.group(1))
            supply_pin = not timed and capacitance == 0
        elif BUS.match(line):
            current_pin = None
        elif timing_type:
            check_type = timing_type.group(1)
        elif line.strip() == "timing() {":
            check_type = None
        elif current_pin and not supply_pin and line.strip() == "direction : input;":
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
    for slew, (name, checks) in check_files.items():
        extra = sorted(set(checks) - used[slew])
        if extra:
            fail(f"{name} has {len(extra)} checks that the model at {slew:g} ps has not, "
                 f"first {' '.join(extra[0])}")
    return out, tables, limited, largest_mismatch


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--library", required=True)
    parser.add_argument("--limit", required=True, type=float)
    parser.add_argument("--out", required=True)
    parser.add_argument("--checks", action="append", default=[], metavar="SLEW=FILE")
    parser.add_argument("models", nargs="+")
    arguments = parser.parse_args()
    models = read_models(arguments.models)
    check_files, clocks = read_checks(arguments.checks) if arguments.checks else ({}, [0.0])
    out, tables, limited, mismatch = join(models, arguments.library, arguments.limit, check_files, clocks)
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    slews = ", ".join(f"{slew:g}" for slew, _, _ in models)
    source = (f"derated checks from the timer at clock transitions of "
              f"{', '.join(f'{clock:g}' for clock in clocks)} ps (without derates within {mismatch:.3f} ps "
              f"of the models)"
              if check_files else "checks from the models")
    print(f"view_tables: {arguments.out}: {tables} check tables over {slews} ps, {source}, "
          f"max_transition {arguments.limit:g} ps on {limited} data input pins")


if __name__ == "__main__":
    main()
