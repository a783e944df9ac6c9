#!/usr/bin/env python3
"""Records where one hand-off file came from, for the manifest."""

import argparse
import datetime
import hashlib
import json
import subprocess
import sys
from pathlib import Path


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def commit():
    def git(*words):
        return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout.strip()
    try:
        head = git("rev-parse", "--short=12", "HEAD")
        dirty = git("status", "--porcelain")
    except (OSError, subprocess.CalledProcessError) as error:
        sys.exit(f"record: cannot read the commit: {error}")
    return head + ("-dirty" if dirty else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("file")
    parser.add_argument("--records", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--view", required=True)
    parser.add_argument("--corner", default="")
    parser.add_argument("--run", required=True)
    parser.add_argument("--source", required=True, help="the final database as the flow left it")
    parser.add_argument("--snapshot", required=True, help="the copy of it that the view was made from")
    args = parser.parse_args()

    path = Path(args.file)
    if not path.is_file() or not path.stat().st_size:
        sys.exit(f"record: {path} is missing or empty")
    record = {"file": str(path), "level": args.level, "view": args.view, "corner": args.corner,
              "bytes": path.stat().st_size, "sha256": digest(path), "commit": commit(), "run": args.run,
              "source": args.source, "source_sha256": digest(args.snapshot),
              "written": datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%dT%H:%M:%SZ")}
    target = Path(args.records) / (path.name + ".json")
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(json.dumps(record, indent=1) + "\n")


if __name__ == "__main__":
    main()
