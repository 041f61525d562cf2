#!/usr/bin/env python3
"""SRAM selects and March C- at the macro pins in every run of the bench, on the RTL or on final netlists."""

import argparse
import json
import os
import re
import shlex
import sys
import time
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
WATCH = "tests/sram/lpm_sram_watch.sv"
MACROS = 16
SLICES = 4
TIME_LIMIT = 3600
SLICE_LINE = (r"^sram: slice (\d): (\d+) cycles judged, (\d+) idle with no SRAM selected, (\d+) reads each with a key in "
              r"flight, (\d+) writes each due to a table write, (\d+) table writes dropped during BIST, (\d+) BIST "
              r"operations in (\d+) runs, (\d+) results, (\d+) keys in flight at the end$")
MARCH_LINE = (r"^sram: slice (\d) ran March C- in banks 0 to 3 from cycle \d+ to \d+, done \d+ cycles after its start, "
              r"bist_fail [01]{4} as injected$")


def judge(name, what, status, log_path):
    text = open(log_path).read()
    lines = [line for line in text.splitlines() if line.strip()]
    bench = [line for line in lines if line.startswith("BENCH ")]
    watched = re.search(r"^sram: (\d+) macros and (\d+) slices watched$", text, re.M)
    slices = re.findall(SLICE_LINE, text, re.M)
    marches = re.findall(MARCH_LINE, text, re.M)
    done = re.findall(r"^bist: slice (\d) done after \d+ cycles$", text, re.M)
    pins = re.search(r"^sram: (\d+) macro cycles checked, (\d+) selects, each for a read or write on the port in use$",
                     text, re.M)
    problems = sim_result.judge_log(log_path, "BENCH PASS")
    if bench != ["BENCH PASS"]:
        problems.append(f"the bench ended with {bench[-1] if bench else 'no verdict'}")
    if not watched or (int(watched.group(1)), int(watched.group(2))) != (MACROS, SLICES):
        problems.append(f"{'/'.join(watched.groups()) if watched else 'no'} macros and slices watched, "
                        f"not {MACROS}/{SLICES}")
    if sorted(int(fields[0]) for fields in slices) != list(range(SLICES)):
        problems.append(f"summaries of slices {[int(fields[0]) for fields in slices]}, not of each of {SLICES}")
    for fields in slices:
        if int(fields[1]) == 0 or int(fields[2]) == 0:
            problems.append(f"slice {fields[0]}: {fields[1]} cycles judged, {fields[2]} of them idle")
    if sorted(marches) != sorted(done):
        problems.append(f"complete March C- runs at the pins of slices {sorted(marches)}, while the bench saw BIST "
                        f"done in slices {sorted(done)}")
    if not pins or int(pins.group(1)) == 0:
        problems.append("no count of macro cycles checked")
    if problems:
        print(f"FAIL sram {name} on the {what}: " + "; ".join(problems) + f" (see {log_path})")
        return 1
    total = [sum(int(fields[i]) for fields in slices) for i in range(1, 9)]
    print(f"PASS sram {name} on the {what}: {MACROS} macros, {total[0]} slice cycles judged, {total[1]} idle with no "
          f"SRAM selected, {total[2]} reads with a key in flight, {total[3]} writes each due, {total[5]} BIST "
          f"operations in {len(marches)} March C- runs, each in order at every macro")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--netlist", action="append", default=[])
    parser.add_argument("--sim", required=True, help="four-state simulator command, given the files and the top")
    parser.add_argument("--work", required=True)
    parser.add_argument("--runs", action="append", default=[],
                        help="plusargs of one run; default: every run of the design description")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("plusargs", nargs="*", help="added to every run, such as +sram_plant=3")
    args = parser.parse_args()

    design = json.load(open(args.design))
    bench = design["bench"]["files"]
    runs = args.runs or design["bench"]["plusargs"]
    if not runs:
        print("FAIL sram: no run in the design description")
        return 1
    for path in design["files"] + bench + args.netlist + MODELS + [WATCH] + design_options.includes(design):
        if not os.path.exists(path):
            print(f"FAIL sram: {path} is missing")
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
                   + args.netlist + bench + [WATCH, "--top", design["bench"]["top"]] + entry.split() + args.plusargs
                   + [f"+period_ns={period:g}"])
        start = time.monotonic()
        status = sim_result.run(command, log_path, timeout=TIME_LIMIT, start_new_session=True)
        seconds = time.monotonic() - start
        return name, status, log_path, seconds

    with ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(simulate, runs))
    failed = sum(judge(name, what, status, log_path) for name, status, log_path, _ in results)
    print(f"sram: {len(results)} runs on the {what} in " + ", ".join(f"{name} {seconds:.0f} s"
                                                                  for name, _, _, seconds in results))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
