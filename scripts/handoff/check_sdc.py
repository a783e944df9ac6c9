#!/usr/bin/env python3
"""Reads a hand-off SDC into sta alone, with the delivered netlist and Liberty, and fails on anything unresolved."""

import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

BEGIN = "check_sdc: read begins"
END = "check_sdc: read ends"

SESSION = """\
foreach library {{{libraries}}} {{
  read_liberty $library
}}
read_verilog {netlist}
link_design {design}
read_spef {spef}
puts "{begin}"
if {{[catch {{read_sdc {sdc}}} message]}} {{
  puts "check_sdc: read_sdc stopped: $message"
  exit 1
}}
puts "{end}"
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
check_setup -verbose
"""

# Words that would make the file lean on something outside it
OUTSIDE = [r"^\s*source\b", r"\bat_mean_arrival\b", r"\bmean_clock_arrival\b", r"\$", r"/opt/", r"\bread_"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--libraries", nargs="+", required=True)
    args = parser.parse_args()

    problems = []
    for path in [args.sdc, args.netlist, args.spef, *args.libraries]:
        if not Path(path).is_file():
            problems.append(f"missing {path}")
    if problems:
        sys.exit("check_sdc: FAIL " + "; ".join(problems))

    text = Path(args.sdc).read_text()
    for number, line in enumerate(text.splitlines(), 1):
        if line.lstrip().startswith("#"):
            continue
        # Object names in braces may hold a dollar sign (yosys cell names).
        bare = re.sub(r"\{[^{}]*\}", "{}", line)
        if any(re.search(pattern, bare) for pattern in OUTSIDE):
            problems.append(f"line {number} reaches outside the file: {line.strip()[:100]}")
    delays = [line for line in text.splitlines() if re.match(r"set_(input|output)_delay\b", line)]
    unreferenced = [line for line in delays if "-reference_pin" not in line]
    if not delays:
        problems.append("no port delays")
    if unreferenced:
        problems.append(f"{len(unreferenced)} port delays without a reference pin, first: {unreferenced[0][:100]}")
    if not re.search(r"^create_clock\b", text, re.M):
        problems.append("no clock")

    session = SESSION.format(libraries=" ".join(args.libraries), netlist=args.netlist, design=args.design,
                             spef=args.spef, sdc=args.sdc, begin=BEGIN, end=END)
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(session)
    try:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", script.name],
                                capture_output=True, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        sys.exit(f"check_sdc: FAIL cannot run sta: {error}")
    finally:
        Path(script.name).unlink()
    output = result.stdout + result.stderr
    Path(args.log).write_text(output)

    lines = output.splitlines()
    if BEGIN not in lines or END not in lines:
        problems.append(f"sta did not finish reading (exit {result.returncode}), see {args.log}")
    else:
        inside = lines[lines.index(BEGIN) + 1:lines.index(END)]
        complaints = [line for line in inside if re.search(r"warning|error", line, re.I)]
        if complaints:
            problems.append(f"{len(complaints)} complaints while reading, first: {complaints[0]}")
    if result.returncode != 0:
        problems.append(f"sta exited with {result.returncode}")

    slack = [line for line in lines if line.startswith("worst slack")]
    name = Path(args.sdc).name
    if problems:
        for problem in problems[:8]:
            print(f"check_sdc: FAIL {name}: {problem}")
        if len(problems) > 8:
            print(f"check_sdc: FAIL {name}: {len(problems) - 8} more")
        sys.exit(1)
    print(f"check_sdc: pass {name}: {len(delays)} port delays, all with a reference pin; " + ", ".join(slack))


if __name__ == "__main__":
    main()
