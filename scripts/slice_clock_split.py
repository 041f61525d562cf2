#!/usr/bin/env python3
"""Clock power of the four slices on the traces of the slice power check, by tree, gates and register clock pins."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from collections import defaultdict

from gate_groups import GROUP_BINS, Groups
from gate_netlist import NetlistError, unescape

RUNS = [("full", "workload"), ("quarter", "quarter"), ("idle", "idle")]
PARTS = ["tree", "tree_behind_inferred", "gates_inferred_internal", "gates_inferred_switching", "gates_other",
         "clock_pins_inferred", "clock_pins_instantiated", "clock_pins_free", "clock_pins_spare", "rest"]
HEADINGS = ["tree buffers", "of which behind inferred gates", "inferred gates, internal", "inferred gates, gated nets",
            "other gates", "clock pins behind inferred gates", "clock pins behind instantiated gates",
            "clock pins, free", "clock pins, spare flops", "rest"]
CLOCK_PARTS = [part for part in PARTS if part not in ("tree_behind_inferred", "rest")]
SUMMED = CLOCK_PARTS + ["rest"]


def fail(message):
    print(f"FAIL clock split: {message}")
    sys.exit(1)


def read_power(path):
    try:
        records = json.load(open(path))
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    return {unescape(record["name"]): (record["internal"], record["switching"], record["leakage"])
            for record in records}


# standard-cell totals that the slice power check's report gave, mW
def check_totals(path, scopes):
    if not os.path.exists(path):
        fail(f"{path} is missing: run the slice power check first")
    totals = defaultdict(float)
    lines = defaultdict(int)
    for trace, scope, total, macro, pad in re.findall(r"^POWER (\S+) (\S+) (\S+) (\S+) (\S+) \d+ \d+$",
                                                      open(path).read(), re.M):
        totals[trace] += (float(total) - float(macro) - float(pad)) * 1e3
        lines[trace] += 1
    if {trace: lines[trace] for _, trace in RUNS} != {trace: scopes for _, trace in RUNS}:
        fail(f"{path} has {dict(lines)} scopes a run, not {scopes} for each of {[trace for _, trace in RUNS]}")
    return totals


def size_bin(size):
    for low, high in GROUP_BINS:
        if low <= size <= high:
            return f"{low}-{high}" if low != high else str(low)
    fail(f"no bin for a group of {size}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="final netlist of the slice")
    parser.add_argument("--spef", required=True)
    parser.add_argument("--traces", required=True, help="work folder of the slice power check")
    parser.add_argument("--scope", action="append", required=True, help="trace scope of one slice")
    parser.add_argument("--timing-run", required=True, help="command that runs a Tcl script in the layout tool")
    parser.add_argument("--work", required=True)
    parser.add_argument("--tolerance", type=float, default=0.1, help="parts against the totals, percent")
    parser.add_argument("--reuse", action="store_true", help="read the reports of an earlier call")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    work = os.path.abspath(args.work)
    saifs = {trace: os.path.join(os.path.abspath(args.traces), f"{trace}.saif") for _, trace in RUNS}
    for path in list(saifs.values()) + [args.netlist, args.spef]:
        if not os.path.exists(path):
            fail(f"{path} is missing")
    checked = check_totals(os.path.join(args.traces, "power.log"), len(args.scope))
    names = {(trace, index): f"{trace}_{index}" for _, trace in RUNS for index in range(len(args.scope))}

    try:
        groups = Groups(args.netlist)
    except NetlistError as error:
        fail(str(error))

    # every cell, and the registers with their clock pins stopped
    log_path = os.path.join(work, "timing.log")
    if not (args.reuse and os.path.exists(log_path)):
        environment = dict(os.environ, FLAT_TOP=groups.name, FLAT_CORNERS="typ", FLAT_NETLISTS=args.netlist,
                           FLAT_SPEF=args.spef, FLAT_BLOCKS="", BREAKDOWN_DIR=work,
                           BREAKDOWN_SAIFS=" ".join(f"{names[(trace, index)]} {saifs[trace]} {{{scope}}}"
                                                    for _, trace in RUNS for index, scope in enumerate(args.scope)))
        script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "power_breakdown.tcl")
        with open(log_path, "w") as log:
            status = subprocess.run(shlex.split(args.timing_run) + [script], stdout=log, stderr=subprocess.STDOUT,
                                    env=environment).returncode
        if status:
            fail(f"the power reports ended with status {status}, see {log_path}")

    totals = defaultdict(float)
    reported = set()
    for name, total, macro, pad, annotated, unannotated in re.findall(
            r"^TOTAL (\S+) (\S+) (\S+) (\S+) (\d+) (\d+)$", open(log_path).read(), re.M):
        if int(unannotated) or not int(annotated):
            fail(f"{unannotated} pins have no activity in {name}")
        trace = name.rsplit("_", 1)[0]
        totals[trace] += float(total) - float(macro) - float(pad)
        reported.add(name)
    if reported != set(names.values()):
        fail(f"{log_path} reports {len(reported)} of the {len(names)} runs")

    # cells by part
    tree = groups.tree
    domains, nearest = groups.register_domains()
    buffers = {cell for cell, (ref, role, root, depth) in tree.cells.items() if role in ("buffer", "mux")}
    buffer_gate = {cell: (groups.gates_above(groups.input_net[cell]) or [None])[0] for cell in buffers}
    behind_inferred = {cell for cell in buffers
                       if any(groups.gates[gate] == "inferred" for gate in groups.gates_above(groups.input_net[cell]))}
    group_size = defaultdict(int)
    for cell, domain in domains.items():
        if domain == "inferred" and groups.gates.get(nearest[cell]) == "inferred":
            group_size[nearest[cell]] += 1

    split = {trace: dict.fromkeys(PARTS, 0.0) for _, trace in RUNS}
    busiest_tree = 0.0
    gate_power = {trace: defaultdict(float) for _, trace in RUNS}
    pin_power = {trace: defaultdict(float) for _, trace in RUNS}
    buffer_power = {trace: defaultdict(float) for _, trace in RUNS}
    busiest = {}
    for (trace, index), name in names.items():
        every = read_power(os.path.join(work, f"{name}.cells.json"))
        stopped = read_power(os.path.join(work, f"{name}.stopped.json"))
        missing = [cell for cell in list(domains) + list(groups.gates) + list(buffers) if cell not in every]
        if missing:
            fail(f"the {name} report lacks {len(missing)} clock cells, such as {missing[:3]}")
        parts = split[trace]
        for cell, (internal, switching, leakage) in every.items():
            if cell in groups.macros:
                continue
            parts["rest"] += leakage
            if cell in groups.gates:
                if groups.gates[cell] == "inferred":
                    parts["gates_inferred_internal"] += internal
                    parts["gates_inferred_switching"] += switching
                    gate_power[trace][cell] += internal + switching
                    if (trace, index) == ("workload", 0):
                        busiest[cell] = internal + switching
                else:
                    parts["gates_other"] += internal + switching
            elif cell in domains:
                if cell not in stopped:
                    fail(f"the {name} report with the clock pins stopped lacks {cell}")
                parts[f"clock_pins_{domains[cell]}"] += internal - stopped[cell][0]
                pin_power[trace][cell] += internal - stopped[cell][0]
                if (trace, index) == ("workload", 0):
                    busiest[cell] = internal - stopped[cell][0]
                parts["rest"] += stopped[cell][0] + switching
            elif cell in buffers:
                parts["tree"] += internal + switching
                buffer_power[trace][cell] += internal + switching
                if cell in behind_inferred:
                    parts["tree_behind_inferred"] += internal + switching
                if (trace, index) == ("workload", 0):
                    busiest_tree += internal + switching
            else:
                parts["rest"] += internal + switching

    # parts against the layout tool's totals and the power check's
    failed = 0
    for label, trace in RUNS:
        parts = sum(split[trace][part] for part in SUMMED) * 1e3
        for source, total in (("report", totals[trace] * 1e3), ("power check", checked[trace])):
            error = 100.0 * (parts - total) / total
            verdict = "PASS" if abs(error) <= args.tolerance else "FAIL"
            failed += verdict == "FAIL"
            print(f"{verdict} clock split {label}: parts {parts:.3f} mW, {source} {total:.3f} mW ({error:+.3f}%, "
                  f"limit {args.tolerance:g}%)")

    # per gate, per clock pin and per tree load in the busiest slice at full load
    # The first scope is slice 0, which dispatch fills first.
    register_count = defaultdict(int)
    for domain in domains.values():
        register_count[domain] += 1
    bins = defaultdict(list)
    for gate, kind in groups.gates.items():
        if kind == "inferred":
            bins[size_bin(group_size[gate])].append(busiest[gate])
    loads = len(tree.sinks) + len(groups.gates)
    unit = {
        "tree_per_load_uw": busiest_tree / loads * 1e6,
        "gate_uw": {label: 1e6 * sum(values) / len(values) for label, values in sorted(bins.items()) if values},
        "gate_count": {label: len(values) for label, values in sorted(bins.items())},
        "clock_pin_uw": {domain: 1e6 * sum(busiest[cell] for cell, found in domains.items() if found == domain)
                         / register_count[domain] for domain in ("inferred", "instantiated", "free", "spare")
                         if register_count[domain]},
    }

    result = {"runs": {label: {part: split[trace][part] * 1e3 for part in PARTS} for label, trace in RUNS},
              "totals_mw": {label: totals[trace] * 1e3 for label, trace in RUNS},
              "clock_mw": {label: sum(split[trace][part] for part in CLOCK_PARTS) * 1e3 for label, trace in RUNS},
              "unit": unit, "registers": dict(register_count), "tree_loads": loads}
    with open(os.path.join(work, "clock_split.json"), "w") as out:
        json.dump(result, out, indent=1)

    # registers and gates by name, for the trade between two settings
    cells = {"tree_mw": {label: split[trace]["tree"] * 1e3 for label, trace in RUNS}, "tree_loads": loads,
             "registers": {cell: {"domain": domain, "gate": nearest[cell],
                                  "clock_mw": {label: pin_power[trace][cell] * 1e3 for label, trace in RUNS}}
                           for cell, domain in domains.items()},
             "gates": {gate: {"kind": kind, "mw": {label: gate_power[trace][gate] * 1e3 for label, trace in RUNS}}
                       for gate, kind in groups.gates.items()},
             "buffers": {cell: {"gate": buffer_gate[cell],
                                "mw": {label: buffer_power[trace][cell] * 1e3 for label, trace in RUNS}}
                         for cell in buffers}}
    with open(os.path.join(work, "clock_cells.json"), "w") as out:
        json.dump(cells, out)

    print(f"{'four slices, mW':<38}" + "".join(f"{label:>10}" for label, _ in RUNS))
    for part, heading in zip(PARTS, HEADINGS):
        print(f"{heading:<38}" + "".join(f"{split[trace][part] * 1e3:>10.3f}" for _, trace in RUNS))
    print(f"{'clock, all parts but rest':<38}" + "".join(f"{result['clock_mw'][label]:>10.3f}" for label, _ in RUNS))
    print(f"{'standard cells':<38}" + "".join(f"{totals[trace] * 1e3:>10.3f}" for _, trace in RUNS))
    print(f"full load, busiest slice: tree {unit['tree_per_load_uw']:.2f} uW a load ({loads} sinks and gate pins); "
          f"inferred gate " + ", ".join(f"{label} registers {value:.2f} uW ({unit['gate_count'][label]})"
                                         for label, value in unit["gate_uw"].items())
          + "; clock pin " + ", ".join(f"{domain} {value:.2f} uW" for domain, value in unit["clock_pin_uw"].items()))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
