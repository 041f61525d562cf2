#!/usr/bin/env python3
"""Decap target of each level against four times the capacitance that its busiest
copy switches in a cycle at full load, from the power breakdown of a product."""
import argparse
import math
import re
import sys

SUPPLY = 1.2
FREQUENCY = 125e6
FACTOR = 4.0
STEP = 10.0


def fail(message):
    print(f"FAIL decap target: {message}")
    sys.exit(1)


# full-load standard-cell power of the top and of each slice copy, mW
def copy_power(summary):
    power = {}
    for line in open(summary):
        found = re.match(r"^(top|slice \d) total\s+(.*)$", line)
        if not found:
            continue
        numbers = found.group(2).split()
        if len(numbers) != 21:
            fail(f"{summary}: a total row with {len(numbers)} figures, not 21: {line.strip()}")
        power[found.group(1)] = float(numbers[18])
    if "top" not in power or not any(name.startswith("slice") for name in power):
        fail(f"{summary} has no top and slice total rows")
    return power


def setting(path, name):
    text = open(path).read()
    found = re.search(r"^set decap_target \[dict get \{([^}]*)\}", text, re.M)
    if not found:
        fail(f"{path} sets no decap_target")
    words = found.group(1).split()
    targets = dict(zip(words[0::2], map(float, words[1::2])))
    if name not in targets:
        fail(f"{path} has no decap target for {name}")
    return targets[name]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--slice", required=True)
    parser.add_argument("--top-settings", required=True)
    parser.add_argument("--slice-settings", required=True)
    args = parser.parse_args()

    power = copy_power(args.summary)
    slices = {name: value for name, value in power.items() if name.startswith("slice")}
    busiest = max(slices, key=slices.get)
    levels = [(args.top, "top", power["top"], args.top_settings),
              (args.slice, busiest, slices[busiest], args.slice_settings)]
    failed = 0
    for level, copy, milliwatts, settings in levels:
        switched = milliwatts * 1e-3 / (SUPPLY ** 2 * FREQUENCY) * 1e12
        needed = FACTOR * switched
        rounded = math.ceil(needed / STEP) * STEP
        target = setting(settings, level)
        verdict = "PASS" if rounded <= target <= rounded + STEP else "FAIL"
        failed += verdict == "FAIL"
        print(f"{verdict} decap target {level}: {target:.0f} pF set, busiest copy {copy} {milliwatts:.3f} mW, "
              f"{switched:.1f} pF switched, {FACTOR:g} times is {needed:.1f} pF, {rounded:.0f} pF in steps of "
              f"{STEP:g} pF (allowed {rounded:.0f} to {rounded + STEP:.0f} pF)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
