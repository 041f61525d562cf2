#!/usr/bin/env python3
"""The bench's runs of the design description in the four-state simulator, on the RTL or on final netlists."""

import argparse
import json
import os
import re
import shlex
import sys
from concurrent.futures import ThreadPoolExecutor

import design_options
import sim_result

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
MODELS = [
    os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"),
    os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
    os.path.join(KIT, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
    os.path.join(KIT, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_512x64_c2_bm_bist.v"),
]
TIMEOUT = 1800


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--netlist", action="append", default=[])
    parser.add_argument("--sim", required=True, help="four-state simulator command, given the files and the top")
    parser.add_argument("--work", required=True)
    parser.add_argument("--runs", action="append", default=[],
                        help="plusargs of one run; default: every run of the design description")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("plusargs", nargs="*", help="added to every run")
    args = parser.parse_args()

    design = json.load(open(args.design))
    bench = design["bench"]["files"]
    runs = args.runs or design["bench"]["plusargs"]
    for path in design["files"] + bench + args.netlist + MODELS + design_options.includes(design):
        if not os.path.exists(path):
            print(f"FAIL bench: {path} is missing")
            return 1
    compile_options = design_options.options(design)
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
        command = (shlex.split(args.sim) + ["-DFUNCTIONAL", "--timescale", timescale] + compile_options + MODELS + rtl
                   + args.netlist + bench + ["--top", design["bench"]["top"]] + entry.split() + args.plusargs
                   + [f"+period_ns={period:g}"])
        status = sim_result.run(command, log_path, TIMEOUT)
        return name, sim_result.judge(open(log_path, errors="replace").read(), status, "BENCH PASS"), log_path

    with ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(simulate, runs))
    failed = 0
    for name, problems, log_path in results:
        if problems:
            failed += 1
            print(f"FAIL bench {name} on the {what}: " + "; ".join(problems) + f" (see {log_path})")
        else:
            print(f"PASS bench {name} on the {what}")
    print(f"bench on the {what}: {'FAIL' if failed else 'PASS'}, {len(runs)} runs, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
