#!/usr/bin/env python3
"""Standard-cell power at idle and at quarter load against full load."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

import design_options
import sim_result

RUNS = ["workload", "quarter", "idle"]
SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"
SRAM_COUNT = 16
PERIOD_NS = 8
TIMEOUT = 3600
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
SRAM_MODELS = [os.path.join(KIT, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"), os.path.join(KIT, f"{SRAM}.v")]
LIBERTY = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lib",
                       "sg13g2_stdcell_typ_1p20V_25C.lib")

# The trace starts at the window and the run ends with it.
WRAPPER = """`timescale 1ns/1ps
module power_trace;
  kelpfish_lpm_tb bench ();
  real from_ns;
  real to_ns;
  string trace_file;
  initial begin
    if ($value$plusargs("trace_from_ns=%f", from_ns) && $value$plusargs("trace_to_ns=%f", to_ns)
        && $value$plusargs("trace_file=%s", trace_file)) begin
      #(from_ns);
      $dumpfile(trace_file);
      $dumpvars;
      #(to_ns - from_ns);
      $finish;
    end
  end
endmodule
"""

# Cell models come from the Liberty functions, which the integrated clock gate
# lacks.
CLOCK_GATE = """module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE, CLK, SCE;
  reg enable;
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
"""


def fail(message):
    print(f"FAIL power: {message}")
    sys.exit(1)


def run(command, log_path, cwd=None):
    with open(log_path, "w") as log:
        return subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=cwd).returncode


def build(name, sources, work, build_command):
    folder = os.path.join(work, name)
    command = shlex.split(build_command) + ["--top-module", "power_trace", "--timescale", "1ns/1ps",
                                            "--Mdir", folder, "-o", "power_trace"] + sources
    log_path = os.path.join(work, f"build_{name}.log")
    status = run(command, log_path)
    problems = sim_result.judge(open(log_path, errors="replace").read(), status)
    if problems:
        fail(f"the {name} simulation did not build: " + "; ".join(problems) + f", see {log_path}")
    return os.path.join(folder, "power_trace")


def figures(log_path):
    text = open(log_path).read()
    return {name: int(value) for name, value in re.findall(r"^FIGURE (\S+) (\d+)", text, re.M)}, text


# The trace counts toggles from the window on, but states and the duration
# from time 0. The window is cut out, and only the bench's own hierarchy is
# kept, because OpenSTA reads one top instance.
def cut_window(source, target, start_ns, end_ns):
    start = start_ns * 1000
    depth = 0
    skipping = None
    with open(source) as trace, open(target, "w") as out:
        for line in trace:
            words = line.split()
            if skipping is None and depth == 1 and words[:1] == ["(INSTANCE"] and words[1] != "power_trace":
                skipping = depth
            if skipping is None:
                if words[:1] == ["(TIMESCALE"] and words[1] != "1ps)":
                    fail(f"{source} has the time scale {words[1]}, not 1ps")
                if words[:1] == ["(DURATION"]:
                    line = f"(DURATION {(end_ns - start_ns) * 1000})\n"
                else:
                    line = re.sub(r"\(T0 (\d+)\)", lambda found: f"(T0 {max(0, int(found.group(1)) - start)})", line)
                out.write(line)
            depth += line.count("(") - line.count("\\(") - line.count(")") + line.count("\\)")
            if skipping is not None and depth == skipping:
                skipping = None


# A_MEN and A_BIST_MEN of every SRAM instance named in the netlists
def sram_selects(trace_path, names):
    path = []
    found = {}
    for line in open(trace_path):
        words = line.split()
        if words[:1] == ["(INSTANCE"]:
            path.append(words[1])
        elif words[:1] == ["(NET"]:
            path.append(None)
        elif words == [")"] and path:
            path.pop()
        elif words and words[0] in ("(A_MEN", "(A_BIST_MEN") and len(path) >= 2 and path[-2] in names:
            key = ("/".join(path[:-1]), words[0][1:])
            high = int(re.search(r"\(T1 (\d+)\)", line).group(1))
            toggles = int(re.search(r"\(TC (\d+)\)", line).group(1))
            found.setdefault(key, (high, toggles))
    return found


def simulate(args, design, work):
    bench = design["bench"]["files"]

    # simulation sources
    models = os.path.join(work, "cells.v")
    if run(shlex.split(os.environ.get("CELL_MODELS", "tools/hooks/cell_models.sh")) + [LIBERTY, models],
           os.path.join(work, "cells.log")) != 0:
        fail("the cell models were not written")
    with open(models, "a") as out:
        out.write(CLOCK_GATE)
    wrapper = os.path.join(work, "power_trace.sv")
    with open(wrapper, "w") as out:
        out.write(WRAPPER)
    replaced = set()
    for path in args.netlist:
        replaced |= set(re.findall(r"^module\s+(\S+)", open(path).read(), re.M))
    rtl = [path for path in design["files"] if os.path.splitext(os.path.basename(path))[0] not in replaced]
    common = design_options.options(design) + [models] + SRAM_MODELS
    reference = build("rtl", common + design["files"] + bench + [wrapper], work, args.sim_build)
    gates = build("gates", common + rtl + args.netlist + bench + [wrapper], work, args.sim_build)

    # windows from the RTL, then one traced run of the netlists for each
    windows = {}
    for name in RUNS:
        log_path = os.path.join(work, f"rtl_{name}.log")
        status = sim_result.run([reference, f"+test={name}", f"+period_ns={PERIOD_NS}"], log_path, TIMEOUT)
        found, text = figures(log_path)
        problems = sim_result.judge(text, status, "BENCH PASS")
        if problems:
            fail(f"the RTL run {name} failed: " + "; ".join(problems) + f", see {log_path}")
        if f"{name}_start_ns" not in found or f"{name}_end_ns" not in found:
            fail(f"the RTL run {name} gave no window, see {log_path}")
        windows[name] = (found[f"{name}_start_ns"], found[f"{name}_end_ns"])

    def traced(name):
        start, end = windows[name]
        raw = os.path.join(work, f"{name}.raw.saif")
        log_path = os.path.join(work, f"gates_{name}.log")
        status = sim_result.run([gates, f"+test={name}", f"+period_ns={PERIOD_NS}", f"+trace_from_ns={start}",
                                 f"+trace_to_ns={end}", f"+trace_file={raw}"], log_path, TIMEOUT)
        return name, status, log_path, raw

    with ThreadPoolExecutor(len(RUNS)) as pool:
        results = list(pool.map(traced, RUNS))
    saifs = {}
    for name, status, log_path, raw in results:
        found, text = figures(log_path)
        problems = sim_result.judge(text, status)
        if re.search(r"^BENCH FAIL", text, re.M):
            problems.append("the bench failed")
        if problems or not os.path.exists(raw):
            fail(f"the netlist run {name} failed: " + "; ".join(problems or ["no trace"]) + f", see {log_path}")
        if found.get(f"{name}_start_ns") != windows[name][0]:
            fail(f"the netlist run {name} started its window at {found.get(f'{name}_start_ns')} ns, "
                 f"the RTL at {windows[name][0]} ns")
        saifs[name] = os.path.join(work, f"{name}.saif")
        cut_window(raw, saifs[name], *windows[name])
        print(f"power: run {name}, window {windows[name][0]} to {windows[name][1]} ns")

    return saifs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json", help="design description with the RTL and bench files")
    parser.add_argument("--netlist", action="append", required=True,
                        help="final netlist, simulated in place of the RTL module of its name and timed for power")
    parser.add_argument("--power-top", required=True, help="top module of the power analysis")
    parser.add_argument("--spef", default="", help="parasitics of the power top, left out only for an estimate")
    parser.add_argument("--block-spef", default="", help="BLOCK=SPEF for every copy of a hardened block")
    parser.add_argument("--scope", action="append", required=True,
                        help="trace scope of one copy of the power top; the copies' power adds up")
    parser.add_argument("--sim-build", required=True, help="command that builds a traced simulation")
    parser.add_argument("--sta", default="sta -no_init -no_splash -threads 4 -exit")
    parser.add_argument("--work", required=True)
    parser.add_argument("--idle-limit", type=float, default=15.0, help="idle over full load, percent")
    parser.add_argument("--quarter-limit", type=float, default=40.0, help="quarter over full load, percent")
    parser.add_argument("--estimate", help="why the figures are estimates, printed with them")
    parser.add_argument("--reuse-traces", action="store_true",
                        help="take the traces that the work folder holds from an earlier call")
    args = parser.parse_args()

    design = json.load(open(args.design))
    bench = design["bench"]["files"]
    if not args.spef and not args.estimate:
        fail("no parasitics given for the power top")
    for path in (design["files"] + bench + args.netlist + [args.spef or LIBERTY, LIBERTY] + SRAM_MODELS
                 + design_options.includes(design)):
        if not os.path.exists(path):
            fail(f"{path} is missing")
    os.makedirs(args.work, exist_ok=True)
    work = os.path.abspath(args.work)

    saifs = {name: os.path.join(work, f"{name}.saif") for name in RUNS}
    if args.reuse_traces and all(os.path.exists(path) for path in saifs.values()):
        print(f"power: traces reused from {work}")
    else:
        saifs = simulate(args, design, work)

    # no SRAM selected in the idle window
    names = set()
    for path in args.netlist:
        names |= set(re.findall(rf"^\s*{SRAM}\s+\\?(\S+)", open(path).read(), re.M))
    selects = sram_selects(saifs["idle"], names)
    srams = {path for path, _ in selects}
    raised = sorted(f"{path}/{pin}" for (path, pin), (high, toggles) in selects.items() if high or toggles)
    failed = 0
    if len(srams) != SRAM_COUNT or len(selects) != 2 * SRAM_COUNT:
        print(f"FAIL power idle selects: found {len(srams)} SRAMs with {len(selects)} select pins in the trace, "
              f"not {SRAM_COUNT} with {2 * SRAM_COUNT}")
        failed += 1
    elif raised:
        print(f"FAIL power idle selects: {len(raised)} select pins rise, such as {raised[:3]}")
        failed += 1
    else:
        print(f"PASS power idle selects: A_MEN and A_BIST_MEN of all {SRAM_COUNT} SRAMs stay low in the idle window")

    # power
    environment = dict(os.environ, FLAT_TOP=args.power_top, FLAT_CORNERS="typ", FLAT_NETLISTS=" ".join(args.netlist),
                       FLAT_SPEF=args.spef, FLAT_BLOCKS=args.block_spef.replace("=", " "),
                       POWER_SAIFS=" ".join(f"{name} {saifs[name]} {{{scope}}}" for name in RUNS for scope in args.scope))
    log_path = os.path.join(work, "power.log")
    with open(log_path, "w") as log:
        status = subprocess.run(shlex.split(args.sta) + [os.path.join(os.path.dirname(__file__), "power_report.tcl")],
                                stdout=log, stderr=subprocess.STDOUT, env=environment).returncode
    lines = re.findall(r"^POWER (\S+) (\S+) (\S+) (\S+) (\S+) (\d+) (\d+)$", open(log_path).read(), re.M)
    if status != 0 or len(lines) != len(RUNS) * len(args.scope):
        print("\n".join(open(log_path).read().splitlines()[-10:]))
        fail(f"the power report ended with status {status}, see {log_path}")
    cells = dict.fromkeys(RUNS, 0.0)
    for name, scope, total, macro, pad, annotated, unannotated in lines:
        if int(unannotated) or not int(annotated):
            print(f"FAIL power {name}: {unannotated} pins of {scope} have no activity from the trace")
            failed += 1
        cells[name] += float(total) - float(macro) - float(pad)
    for name in RUNS:
        print(f"power: {name} standard cells {cells[name] * 1e3:.3f} mW over {len(args.scope)} scopes")
    if cells["workload"] <= 0:
        fail("full load shows no standard-cell power")
    for name, limit in (("idle", args.idle_limit), ("quarter", args.quarter_limit)):
        ratio = 100.0 * cells[name] / cells["workload"]
        verdict = "PASS" if ratio <= limit else "FAIL"
        failed += verdict == "FAIL"
        print(f"{verdict} power {name}/full: {ratio:.1f}% (limit {limit:g}%)")
    if args.estimate:
        print(f"power {args.power_top}: ESTIMATE, not a pass, because {args.estimate}")
        return 1
    print(f"power {args.power_top}: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
