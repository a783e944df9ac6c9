#!/usr/bin/env python3
"""Content key of a flow stage's inputs: `stamp.py check|write STAMP [NAME=VALUE ...] -- FILE ...`."""

import hashlib
import os
import sys
from pathlib import Path


def key(settings, files):
    digest = hashlib.sha256()
    for setting in sorted(settings):
        digest.update(b"setting\0" + setting.encode() + b"\0")
    for name in sorted(set(files)):
        path = Path(name)
        if not path.is_file():
            sys.exit(f"stamp: input {name} is missing")
        # Inputs are keyed by the name that the makefile gives, so that a copy of the project keeps its stages.
        digest.update(b"file\0" + os.path.normpath(name).encode() + b"\0")
        digest.update(hashlib.sha256(path.read_bytes()).digest())
    return digest.hexdigest()


def main():
    if len(sys.argv) < 4 or sys.argv[1] not in ("check", "write") or "--" not in sys.argv:
        sys.exit(__doc__)
    split = sys.argv.index("--")
    action, stamp = sys.argv[1], Path(sys.argv[2])
    settings, files = sys.argv[3:split], sys.argv[split + 1:]
    current = key(settings, files)
    if action == "write":
        stamp.parent.mkdir(parents=True, exist_ok=True)
        stamp.write_text(current + "\n")
        return
    sys.exit(0 if stamp.is_file() and stamp.read_text().strip() == current else 1)


if __name__ == "__main__":
    main()
