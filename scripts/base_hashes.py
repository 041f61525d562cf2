#!/usr/bin/env python3
"""Hashes of the final DEFs of a release's layouts, and their comparison.

    base_hashes.py write --release COMMIT --rebuild FOLDER --hashes FILE
    base_hashes.py check --hashes FILE --level NAME DEF

write checks the release out into FOLDER (a clone of this repository), builds
the layouts of both products there with an empty build folder, and writes the
SHA-256 of each level's final DEF. check compares one DEF with its level's line.
"""

import argparse
import hashlib
import os
import subprocess
import sys

LEVELS = {"": ("lpm_slice", "kelpfish_lpm"), "8": ("lpm_slice8", "kelpfish_lpm8")}


def sha256(path):
    total = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            total.update(block)
    return total.hexdigest()


def read_hashes(path):
    hashes = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 2 or len(fields[0]) != 64:
                raise SystemExit(f"FAIL base hashes: {path} line {number} cannot be read: {line}")
            hashes[fields[1]] = fields[0]
    return hashes


def check(args):
    hashes = read_hashes(args.hashes)
    if args.level not in hashes:
        print(f"FAIL base {args.level}: {args.hashes} has no hash for it")
        return 1
    if not os.path.isfile(args.definition):
        print(f"FAIL base {args.level}: {args.definition} is missing")
        return 1
    found = sha256(args.definition)
    if found != hashes[args.level]:
        print(f"FAIL base {args.level}: {args.definition} has SHA-256 {found[:16]}, "
              f"release 2.1's final DEF has {hashes[args.level][:16]}")
        return 1
    print(f"PASS base {args.level}: {args.definition} equals release 2.1's final DEF ({found[:16]})")
    return 0


def run(command, folder, log):
    print(f"base: {' '.join(command)} in {folder}", flush=True)
    with open(log, "w") as handle:
        return subprocess.Popen(command, cwd=folder, stdout=handle, stderr=subprocess.STDOUT)


def write(args):
    root = subprocess.run(["git", "rev-parse", "--show-toplevel"], capture_output=True, text=True,
                          check=True).stdout.strip()
    commit = subprocess.run(["git", "rev-parse", "--verify", args.release + "^{commit}"], cwd=root,
                            capture_output=True, text=True)
    if commit.returncode:
        print(f"FAIL base hashes: {args.release} is not a commit of this checkout")
        return 1
    commit = commit.stdout.strip()
    folder = os.path.abspath(args.rebuild)

    # clean checkout with an empty build folder
    if not os.path.isdir(folder):
        subprocess.run(["git", "clone", "-q", "--no-checkout", root, folder], check=True)
        subprocess.run(["git", "checkout", "-q", commit], cwd=folder, check=True)
        os.makedirs(os.path.join(folder, "build"))
    head = subprocess.run(["git", "rev-parse", "HEAD"], cwd=folder, capture_output=True, text=True,
                          check=True).stdout.strip()
    status = subprocess.run(["git", "status", "--porcelain"], cwd=folder, capture_output=True, text=True,
                            check=True).stdout
    if head != commit or status.strip():
        print(f"FAIL base hashes: {folder} is not a clean checkout of {commit}")
        return 1

    # both products side by side
    jobs = []
    for product in LEVELS:
        log = os.path.join(folder, "build", f"base{product or '24'}.log")
        jobs.append((product, log, run(["make", f"PRODUCT={product}", "slice-build", "top-build"], folder, log)))
    failed = [product or "24" for product, _, job in jobs if job.wait()]
    if failed:
        print(f"FAIL base hashes: the build of product {', '.join(failed)} failed, see its log in {folder}/build")
        return 1

    lines = [f"# final DEFs of release 2.1 ({commit}), written by scripts/base_hashes.py write",
             f"# from a clean checkout of that commit with an empty build folder"]
    for product, levels in LEVELS.items():
        for level in levels:
            lines.append(f"{sha256(os.path.join(folder, 'build', level, 'final.def'))}  {level}")
    with open(args.hashes, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    actions = parser.add_subparsers(dest="action", required=True)
    writer = actions.add_parser("write")
    writer.add_argument("--release", required=True)
    writer.add_argument("--rebuild", required=True)
    writer.add_argument("--hashes", required=True)
    checker = actions.add_parser("check")
    checker.add_argument("--hashes", required=True)
    checker.add_argument("--level", required=True)
    checker.add_argument("definition")
    args = parser.parse_args()
    return write(args) if args.action == "write" else check(args)


if __name__ == "__main__":
    sys.exit(main())
