#!/usr/bin/env python3
"""SHA-256 of the final DEFs of a build, written to a file or compared with one.

    def_hashes.py write --hashes FILE LEVEL=DEF ...
    def_hashes.py check --hashes FILE LEVEL=DEF ...

write fails without writing FILE when a DEF is missing. check fails on a DEF
that is missing or differs, on a level that FILE lacks, on a level of FILE
that is not given, and on a line of FILE that cannot be read.
"""

import argparse
import hashlib
import os
import subprocess
import sys


def sha256(path):
    total = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            total.update(block)
    return total.hexdigest()


def levels(pairs):
    found = {}
    for pair in pairs:
        level, _, path = pair.partition("=")
        if not level or not path:
            raise SystemExit(f"FAIL def hashes: {pair} is not LEVEL=DEF")
        if level in found:
            raise SystemExit(f"FAIL def hashes: {level} is given twice")
        found[level] = path
    return found


def read_hashes(path):
    if not os.path.isfile(path):
        raise SystemExit(f"FAIL def hashes: {path} is missing")
    hashes = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 2 or len(fields[0]) != 64 or fields[1] in hashes:
                raise SystemExit(f"FAIL def hashes: {path} line {number} cannot be read: {line}")
            hashes[fields[1]] = fields[0]
    if not hashes:
        raise SystemExit(f"FAIL def hashes: {path} holds no hash")
    return hashes


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True)
        status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError):
        return "an unknown commit"
    return head.stdout.strip() + ("-dirty" if status.stdout.strip() else "")


def write(args):
    definitions = levels(args.levels)
    missing = [path for path in definitions.values() if not os.path.isfile(path)]
    for path in missing:
        print(f"FAIL def hashes: {path} is missing")
    if missing:
        print(f"FAIL def hashes: {args.hashes} is not written")
        return 1
    lines = [f"# SHA-256 of the final DEFs, written by scripts/def_hashes.py in a checkout of {commit()}"]
    for level, path in definitions.items():
        lines.append(f"{sha256(path)}  {level}")
    os.makedirs(os.path.dirname(os.path.abspath(args.hashes)), exist_ok=True)
    with open(args.hashes, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


def check(args):
    definitions = levels(args.levels)
    hashes = read_hashes(args.hashes)
    failed = 0
    passed = 0
    for level in sorted(set(hashes) - set(definitions)):
        print(f"FAIL {level}: {args.hashes} holds its hash, but no DEF is given for it")
        failed += 1
    for level, path in definitions.items():
        if level not in hashes:
            print(f"FAIL {level}: {args.hashes} has no hash for it")
            failed += 1
        elif not os.path.isfile(path):
            print(f"FAIL {level}: {path} is missing")
            failed += 1
        else:
            found = sha256(path)
            if found != hashes[level]:
                print(f"FAIL {level}: {path} has SHA-256 {found[:16]}, {args.hashes} gives {hashes[level][:16]}")
                failed += 1
            else:
                print(f"PASS {level}: {path} ({found[:16]})")
                passed += 1
    print(f"def hashes: {passed} of {len(definitions)} levels equal, {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("action", choices=["write", "check"])
    parser.add_argument("--hashes", required=True)
    parser.add_argument("levels", nargs="+", metavar="LEVEL=DEF")
    args = parser.parse_args()
    return write(args) if args.action == "write" else check(args)


if __name__ == "__main__":
    sys.exit(main())
