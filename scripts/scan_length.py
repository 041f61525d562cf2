#!/usr/bin/env python3
"""Scan wire length of each chain, as the Manhattan distance from element to
element in chain order, with the lockup latches in their places."""
import argparse
import re
import sys


def locations(def_path):
    found = {}
    units = 1000
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    found[match.group(1).replace("\\", "")] = (int(match.group(2)) / units, int(match.group(3)) / units)
    return found


def chains(listing):
    found = []
    for line in open(listing):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain":
            found.append({"name": words[1], "flops": int(words[4]), "latches": int(words[5]), "cells": []})
        elif words[0] in ("flop", "lockup") and found:
            found[-1]["cells"].append(words[1].replace("\\", ""))
        else:
            sys.exit(f"FAIL scan length: unparsed line in {listing}: {line.rstrip()}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("listing")
    args = parser.parse_args()
    where = locations(args.def_path)
    total = 0.0
    missing = 0
    for chain in chains(args.listing):
        points = []
        for name in chain["cells"]:
            if name in where:
                points.append(where[name])
            else:
                missing += 1
                print(f"missing: {name} is not placed in {args.def_path}")
        length = sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(points, points[1:]))
        total += length
        print(f"chain {chain['name']}: {chain['flops']} flops, {chain['latches']} lockup latches, {length / 1000:.1f} mm")
    print(f"scan length: {total / 1000:.1f} mm")
    if missing:
        sys.exit(f"FAIL scan length: {missing} chain cells not placed")


if __name__ == "__main__":
    main()
