#!/usr/bin/env python3
"""Lists the delivered hand-off files with their level, corner, commit and run."""

import argparse
import hashlib
import json
import sys
from pathlib import Path

NOTES = """\
Liberty models are timed on the final layout with the functional constraints, one corner a session,
with no driving cell on any input, and take the clock from the port. ldq_top's models hold its eight
ldq_bank instances as their own views.

ASAP7 ships one extraction rules file (rcx_patterns.rules) with one model, so a single SPEF serves
the SS, TT and FF corners. No other corner is made up.

Each SDC is one mode as sign-off reads it, flattened to plain values. Port delays count from the
register clock pin that was nearest the mean clock arrival at the SS corner on this layout. Times are
in ps and capacitances in fF, as in the ASAP7 Liberty.
"""


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--records", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--checks", nargs="+", required=True)
    parser.add_argument("--levels", nargs="+", required=True)
    args = parser.parse_args()

    root = Path(args.handoff)
    problems = []
    rows = []
    sources = {}
    for level in args.levels:
        files = sorted(path for path in (root / level).iterdir() if path.is_file() and not path.name.endswith(".part"))
        if not files:
            problems.append(f"nothing delivered for {level}")
        for path in files:
            record_path = Path(args.records) / (path.name + ".json")
            if not record_path.is_file():
                problems.append(f"{path} has no record")
                continue
            record = json.loads(record_path.read_text())
            if record["level"] != level or digest(path) != record["sha256"]:
                problems.append(f"{path} changed after it was recorded")
                continue
            rows.append([f"{level}/{path.name}", level, record["view"], record["corner"] or "-",
                         str(record["bytes"]), record["sha256"][:16], record["commit"], record["run"]])
            sources.setdefault(level, set()).add((record["source"], record["source_sha256"][:16]))
    for level, found in sources.items():
        if len(found) != 1:
            problems.append(f"{level} views come from {len(found)} versions of its database: {sorted(found)}")
    results = []
    for check in args.checks:
        lines = Path(check).read_text().splitlines() if Path(check).is_file() else []
        if len(lines) != 1 or ": pass " not in lines[0]:
            problems.append(f"check {check} did not pass")
        else:
            results.append(lines[0])
    if problems:
        for problem in problems:
            print(f"manifest: FAIL {problem}")
        sys.exit(1)

    header = ["file", "level", "view", "corner", "bytes", "sha256", "commit", "run"]
    widths = [max(len(row[index]) for row in [header] + rows) for index in range(len(header))]
    lines = ["Hand-off views of ldq_bank and ldq_top", ""]
    for level, found in sources.items():
        source, sha = next(iter(found))
        lines.append(f"{level} from {source} (sha256 {sha})")
    lines.append("")
    for row in [header] + rows:
        lines.append("  ".join(item.ljust(width) for item, width in zip(row, widths)).rstrip())
    lines += ["", "Checks of this delivery:", ""] + sorted(results) + ["", NOTES]
    Path(args.output).write_text("\n".join(lines))
    print(f"manifest: {len(rows)} files listed in {args.output}")


if __name__ == "__main__":
    main()
