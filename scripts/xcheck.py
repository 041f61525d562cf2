#!/usr/bin/env python3
"""Four-state check that no control output of kelpfish_lpm is unknown after reset."""

import argparse
import json
import os
import re
import shlex
import sys

import design_options
import sim_result

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
MODELS = [
    os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"),
    os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
    os.path.join(KIT, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
    os.path.join(KIT, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_512x64_c2_bm_bist.v"),
]
BENCH = "tests/xprop/kelpfish_lpm_xprop_tb.sv"
TIMEOUT = 1800


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--netlist", action="append", default=[])
    parser.add_argument("--sim", required=True, help="four-state simulator command, given the files and the top")
    parser.add_argument("--log", required=True)
    parser.add_argument("plusargs", nargs="*", help="plusargs of the testbench, such as +no_reset")
    args = parser.parse_args()

    design = json.load(open(args.design))
    files = design["files"]
    for path in files + args.netlist + MODELS + [BENCH] + design_options.includes(design):
        if not os.path.exists(path):
            print(f"FAIL xprop: {path} is missing")
            return 1
    replaced = set()
    for path in args.netlist:
        replaced |= set(re.findall(r"^module\s+(\S+)", open(path).read(), re.M))
    rtl = [path for path in files if os.path.splitext(os.path.basename(path))[0] not in replaced]
    what = "netlists " + ", ".join(args.netlist) if args.netlist else "RTL"

    os.makedirs(os.path.dirname(os.path.abspath(args.log)), exist_ok=True)
    command = (shlex.split(args.sim) + design_options.options(design) + MODELS + rtl + args.netlist
               + [BENCH, "--top", "kelpfish_lpm_xprop_tb"] + args.plusargs)
    status = sim_result.run(command, args.log, TIMEOUT)
    text = open(args.log, errors="replace").read()
    for line in re.findall(r"^ERROR \d+ .*$", text, re.M)[:10]:
        print(f"  {line}")
    problems = sim_result.judge(text, status, "XPROP PASS")
    summary = re.search(r"^XPROP (\d+) core cycles checked, (\d+) results, (\d+) ring beats, (\d+) unknown outputs", text, re.M)
    if summary:
        cycles, results, beats, unknown = summary.groups()
        print(f"{'FAIL' if problems else 'PASS'} xprop on the {what}: {cycles} core cycles, {results} results and "
              f"{beats} ring beats checked, {unknown} unknown outputs" + "".join(f"; {problem}" for problem in problems))
    else:
        print("\n".join(text.splitlines()[-10:]))
        print(f"FAIL xprop on the {what}: no summary; " + "; ".join(problems))
    return 0 if summary and not problems else 1


if __name__ == "__main__":
    sys.exit(main())
