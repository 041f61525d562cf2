#!/usr/bin/env python3
"""Clock power traded between two settings of the smallest gated group, matched by register name."""

import argparse
import json
import os
import sys

RUNS = ["full", "quarter", "idle"]


def fail(message):
    print(f"FAIL gate trade: {message}")
    sys.exit(1)


def load(folder):
    path = os.path.join(folder, "clock_cells.json")
    if not os.path.exists(path):
        fail(f"{path} is missing: run the clock split first")
    return json.load(open(path))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--smaller", required=True, help="clock split folder of the smaller group")
    parser.add_argument("--larger", required=True, help="clock split folder of the larger group")
    parser.add_argument("--out", help="trade as JSON")
    args = parser.parse_args()

    smaller = load(args.smaller)
    larger = load(args.larger)
    if set(smaller["registers"]) != set(larger["registers"]):
        fail(f"the two netlists have different registers "
             f"({len(set(smaller['registers']) ^ set(larger['registers']))} in one only)")

    def gated(cells, register):
        return cells["registers"][register]["domain"] == "inferred"

    # registers that the larger group leaves on a running clock
    ungated = [register for register in smaller["registers"]
               if gated(smaller, register) and not gated(larger, register)]
    regated = [register for register in smaller["registers"]
               if gated(larger, register) and not gated(smaller, register)]
    if regated:
        fail(f"{len(regated)} registers are gated only with the larger group, such as {regated[:3]}")

    # gates of the smaller group none of whose registers keep a gate
    behind = {}
    for register, entry in smaller["registers"].items():
        if entry["domain"] == "inferred":
            behind.setdefault(entry["gate"], []).append(register)
    removed = {gate for gate, registers in behind.items() if all(not gated(larger, register) for register in registers)}
    partly = [gate for gate, registers in behind.items()
              if gate not in removed and any(not gated(larger, register) for register in registers)]

    # A gate's share of the tree above it is the tree's power over its loads,
    # a sharing rule rather than a measurement.
    def per_load(cells, run):
        return cells["tree_mw"][run] / cells["tree_loads"]

    trade = {"ungated_registers": len(ungated), "removed_gates": len(removed), "partly_ungated_gates": len(partly)}
    for run in RUNS:
        pins_before = sum(smaller["registers"][register]["clock_mw"][run] for register in ungated)
        pins_after = sum(larger["registers"][register]["clock_mw"][run] for register in ungated)
        gates = sum(smaller["gates"][gate]["mw"][run] for gate in removed)
        below = sum(entry["mw"][run] for entry in smaller["buffers"].values() if entry["gate"] in removed)
        tree = len(removed) * per_load(smaller, run)
        trade[run] = {"clock_pins_smaller_mw": pins_before, "clock_pins_larger_mw": pins_after,
                      "gates_mw": gates, "buffers_behind_mw": below, "tree_share_mw": tree,
                      "saved_by_smaller_mw": pins_after - pins_before - gates - below - tree}
        print(f"gate trade {run}: {len(removed)} gates of the smaller group drop ({gates * 1e3:.1f} uW, "
              f"{below * 1e3:.1f} uW of buffers behind them, tree share {tree * 1e3:.1f} uW), "
              f"{len(ungated)} registers run free "
              f"({pins_before * 1e3:.1f} uW of clock pins gated, {pins_after * 1e3:.1f} uW free); "
              f"the smaller group saves {trade[run]['saved_by_smaller_mw'] * 1e3:+.1f} uW")
    if partly:
        print(f"gate trade: {len(partly)} gates keep some of their registers behind a gate")
    if args.out:
        with open(args.out, "w") as out:
            json.dump(trade, out, indent=1)
    return 0


if __name__ == "__main__":
    sys.exit(main())
