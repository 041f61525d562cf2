#!/usr/bin/env python3
"""Swaps the records of the busiest clock tree buffer and a spare flip-flop in a per-cell power report."""

import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="per-cell report in JSON, changed in place")
    parser.add_argument("--spare", default=r"(^|/)spare_\w*_sdfrbp_", help="names of the spare flops")
    parser.add_argument("--buffer", default=r"(^|/)clkbuf_", help="names of the clock tree buffers")
    args = parser.parse_args()

    try:
        records = json.load(open(args.report))
    except (OSError, ValueError) as error:
        print(f"power_swap: cannot read {args.report}: {error}")
        return 1
    spares = sorted((record for record in records if re.search(args.spare, record["name"])),
                    key=lambda record: record["name"])
    buffers = sorted((record for record in records if re.search(args.buffer, record["name"])),
                     key=lambda record: -record["total"])
    if not spares or not buffers:
        print(f"power_swap: {len(spares)} spare flops and {len(buffers)} clock buffers in {args.report}")
        return 1

    spare, buffer = spares[0], buffers[0]
    spare_name, buffer_name = spare["name"], buffer["name"]
    spare["name"], buffer["name"] = buffer_name, spare_name
    with open(args.report, "w") as out:
        json.dump(records, out)
    print(f"power_swap: {spare_name} now holds the {buffer['total'] * 1e3:.4f} mW of {buffer_name}, "
          f"and {buffer_name} its {spare['total'] * 1e3:.4f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
