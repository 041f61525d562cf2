#!/usr/bin/env python3
"""Usage: stamp.py check|save STAMPFILE FILE... [-- WORD...]

check exits 0 when the files and words hash to the stored stamp, save stores it.
A folder counts with every file below it, and words are hashed as text.
"""

import hashlib
import os
import sys


def digest(items):
    total = hashlib.sha256()
    words = False
    for item in items:
        if item == "--":
            words = True
            continue
        total.update(item.encode() + b"\0")
        if words:
            continue
        if os.path.isdir(item):
            paths = sorted(
                os.path.join(folder, name)
                for folder, _, names in os.walk(item)
                for name in names
            )
        elif os.path.isfile(item):
            paths = [item]
        else:
            raise FileNotFoundError(item)
        for path in paths:
            total.update(path.encode() + b"\0")
            with open(path, "rb") as handle:
                for block in iter(lambda: handle.read(1 << 20), b""):
                    total.update(block)
    return total.hexdigest()


def main(argv):
    if len(argv) < 3 or argv[0] not in ("check", "save"):
        sys.stderr.write(__doc__)
        return 2
    action, stamp, items = argv[0], argv[1], argv[2:]
    try:
        value = digest(items)
    except FileNotFoundError as missing:
        if action == "check":
            print(f"stamp: {stamp} is stale, {missing} is missing")
            return 1
        sys.stderr.write(f"stamp: cannot save {stamp}, {missing} is missing\n")
        return 2
    if action == "save":
        os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
        with open(stamp, "w") as handle:
            handle.write(value + "\n")
        return 0
    try:
        with open(stamp) as handle:
            stored = handle.read().strip()
    except FileNotFoundError:
        stored = ""
    return 0 if stored == value else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
