#!/usr/bin/env python3
"""SRAM selects at the macro pins in the bench's BIST runs, on the RTL or on final netlists."""

import argparse
import json
import os
import re
import shlex
import sys
from concurrent.futures import ThreadPoolExecutor

import sim_result

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
MODELS = [
    os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"),
    os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
    os.path.join(KIT, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
    os.path.join(KIT, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_512x64_c2_bm_bist.v"),
]
WATCH = "tests/sram/lpm_sram_watch.sv"
MACROS = 16
WINDOWS = 2


def judge(name, what, status, log_path):
    text = open(log_path).read()
    lines = [line for line in text.splitlines() if line.strip()]
    bench = [line for line in lines if line.startswith("BENCH ")]
    watched = re.search(r"^sram: (\d+) macros watched$", text, re.M)
    idle = re.findall(r"^sram: slice (\d) idle for (\d+) cycles while slice (\d) ran BIST, no A_MEN or A_BIST_MEN high$",
                      text, re.M)
    edges = re.search(r"^sram: (\d+) clock edges checked, (\d+) selects, each for a read or write on its own port$",
                      text, re.M)
    problems = sim_result.judge(text, status, "BENCH PASS")
    if bench != ["BENCH PASS"]:
        problems.append(f"the bench ended with {bench[-1] if bench else 'no verdict'}")
    if not watched or int(watched.group(1)) != MACROS:
        problems.append(f"{watched.group(1) if watched else 'no'} macros watched, not {MACROS}")
    if len(idle) != WINDOWS:
        problems.append(f"{len(idle)} idle windows passed, not {WINDOWS}")
    if not edges or int(edges.group(2)) == 0:
        problems.append("no count of selects checked at clock edges")
    if problems:
        print(f"FAIL sram {name} on the {what}: " + "; ".join(problems) + f" (see {log_path})")
        return 1
    windows = ", ".join(f"slice {slice} idle {cycles} cycles during BIST of slice {running}"
                        for slice, cycles, running in idle)
    print(f"PASS sram {name} on the {what}: {MACROS} macros, {windows}, {edges.group(2)} selects at "
          f"{edges.group(1)} clock edges each with an access on its own port")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--netlist", action="append", default=[])
    parser.add_argument("--sim", required=True, help="four-state simulator command, given the files and the top")
    parser.add_argument("--work", required=True)
    parser.add_argument("--runs", action="append", default=[],
                        help="plusargs of one run; default: every bist run of the design description")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("plusargs", nargs="*", help="added to every run, such as +sram_watch_running")
    args = parser.parse_args()

    design = json.load(open(args.design))
    bench = design["bench"]["files"]
    runs = args.runs or [entry for entry in design["bench"]["plusargs"] if "+test=bist" in entry.split()]
    if not runs:
        print("FAIL sram: no bist run in the design description")
        return 1
    for path in design["files"] + bench + args.netlist + MODELS + [WATCH]:
        if not os.path.exists(path):
            print(f"FAIL sram: {path} is missing")
            return 1
    replaced = set()
    for path in args.netlist:
        replaced |= set(re.findall(r"^module\s+(\S+)", open(path).read(), re.M))
    rtl = [path for path in design["files"] if os.path.splitext(os.path.basename(path))[0] not in replaced]
    what = "netlists " + ", ".join(args.netlist) if args.netlist else "RTL"
    period = design["clocks"][0]["period_ns"]
    timescale = design["bench"].get("timescale", "1ns/1ps")
    os.makedirs(args.work, exist_ok=True)

    def simulate(entry):
        name = entry.replace("+", "").replace(" ", ",")
        log_path = os.path.join(args.work, f"run.{name}.log")
        command = (shlex.split(args.sim) + ["-DFUNCTIONAL", "--timescale", timescale] + MODELS + rtl + args.netlist
                   + bench + [WATCH, "--top", design["bench"]["top"]] + entry.split() + args.plusargs
                   + [f"+period_ns={period:g}"])
        status = sim_result.run(command, log_path)
        return name, status, log_path

    with ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(simulate, runs))
    failed = sum(judge(name, what, status, log_path) for name, status, log_path in results)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
