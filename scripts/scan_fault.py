#!/usr/bin/env python3
"""Copy a final netlist with one fault planted in a scan flop chosen from the chain listing."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=["cut-data", "invert-select"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--clock", default="clk", help="cut-data takes the first listed flop on this clock net")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # cut-data needs a flop that every capture clocks; invert-select takes the middle of the first chain
    chains = []
    for line in open(args.chains):
        words = line.split()
        if words[:1] == ["chain"]:
            chains.append([])
        elif words[:1] == ["flop"] and chains and len(words) >= 3:
            chains[-1].append(words)
    if args.fault == "cut-data":
        chosen = [words[1] for chain in chains for words in chain if words[2] == args.clock]
    else:
        first = chains[0] if chains else []
        chosen = [words[1] for words in first[len(first) // 2:]]
    if not chosen:
        print(f"FAIL scan fault: {args.chains} lists no flop for {args.fault}")
        return 1
    name = re.sub(r"\\(.)", r"\1", chosen[0])

    text = open(args.netlist).read()
    written = re.escape(name) if re.fullmatch(r"[A-Za-z_][\w$]*", name) else re.escape("\\" + name)
    instance = re.search(rf"^\s*sg13g2_sdf\w+\s+{written}\s*\(.*?\);", text, re.S | re.M)
    if not instance:
        print(f"FAIL scan fault: no scan flop {name} in {args.netlist}")
        return 1
    pin = "D" if args.fault == "cut-data" else "SCE"
    body, count = re.subn(rf"\.{pin}\(([^()]*)\)", r".D()" if pin == "D" else r".SCE(~\1)", instance.group(0))
    if count != 1:
        print(f"FAIL scan fault: {name} has {count} pins {pin}")
        return 1
    with open(args.output, "w") as output:
        output.write(text[:instance.start()] + body + text[instance.end():])
    print(f"scan fault: {'data input cut' if pin == 'D' else 'scan select inverted'} at {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
