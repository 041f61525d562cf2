#!/usr/bin/env python3
"""Testbench runs on the top's routed netlist with every slice instance built from the slice's routed netlist."""

import argparse
import json
import os
import re
import shlex
import signal
import subprocess
import sys
import threading
import time
from collections import deque
from concurrent.futures import ThreadPoolExecutor

import design_options

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
MODELS = [
    os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"),
    os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
    os.path.join(KIT, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
    os.path.join(KIT, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_512x64_c2_bm_bist.v"),
]
CENSUS = "tests/gate_flat/lpm_cell_census.sv"

MODULE = re.compile(r"^\s*module\s+([A-Za-z_][\w$]*)(.*?)^\s*endmodule", re.M | re.S)
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+\s|[A-Za-z_][\w$]*)\s*\(", re.M | re.S)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri", "endmodule"}
CENSUS_LINE = re.compile(r"^gate-flat: (\S+) (.+) holds (\d+) census cells$")
ERROR_LINE = re.compile(r"^\s*%?(error|fatal)\b", re.I)
WARNING_LINE = re.compile(r"^\s*%?warning\b", re.I)


def defined_modules(path):
    return {name: body for name, body in MODULE.findall(open(path).read())}


def instances(body):
    """(type, name) of each instance in a module body, with escaped names unescaped"""
    found = []
    for kind, name in INSTANCE.findall(body):
        if kind in KEYWORDS:
            continue
        name = name.strip()
        found.append((kind, name[1:] if name.startswith("\\") else name))
    return found


def cell_models():
    """{cell type: whether it has logic}, a cell without inputs or without outputs having none"""
    models = {}
    for path in MODELS:
        for name, body in defined_modules(path).items():
            inputs = re.search(r"^\s*input\b", body, re.M)
            outputs = re.search(r"^\s*output\b", body, re.M)
            models[name] = bool(inputs and outputs)
    return models


def read_netlists(top, top_netlist, block_netlist, models):
    """Expected census lines, as {path below the top: (module, cells)}, and the cell types counted."""
    top_modules = defined_modules(top_netlist)
    block_modules = defined_modules(block_netlist)
    if top not in top_modules:
        raise ValueError(f"{top_netlist} defines no module {top}")
    if len(block_modules) != 1:
        raise ValueError(f"{block_netlist} defines {len(block_modules)} modules, not one")
    block = next(iter(block_modules))
    if block in top_modules:
        raise ValueError(f"{top_netlist} defines {block} as well as {block_netlist}")
    if len(top_modules) != 1:
        raise ValueError(f"{top_netlist} defines {', '.join(sorted(top_modules))}, not {top} alone")

    counted = set()
    counts = {}
    places = []
    for module, body in ((top, top_modules[top]), (block, block_modules[block])):
        cells = 0
        for kind, name in instances(body):
            if kind in models:
                if not models[kind]:
                    cells += 1
                    counted.add(kind)
            elif module == top and kind == block:
                places.append(name)
            else:
                raise ValueError(f"instance {name} of {module} is of {kind}, which neither the kit nor the "
                                 f"block netlist defines")
        if not cells:
            raise ValueError(f"{module} holds no cell without logic, so the census cannot tell its netlist "
                             f"from its RTL")
        counts[module] = cells
    if not places:
        raise ValueError(f"{top} of {top_netlist} has no instance of {block}")
    expected = {"": (top, counts[top])}
    expected.update({place: (block, counts[block]) for place in places})
    return block, expected, counted


class Judge:
    """Reads the simulator's output line by line and writes a log capped at a size."""

    def __init__(self, log_path, limit):
        self.log = open(log_path, "w")
        self.limit = limit
        self.written = 0
        self.dropped = 0
        self.tail = deque(maxlen=200)
        self.errors = []
        self.error_count = 0
        self.bench = []
        self.census = []
        self.warnings = 0

    def line(self, text):
        if ERROR_LINE.match(text) or "assertion failed" in text:
            self.error_count += 1
            if len(self.errors) < 5:
                self.errors.append(text.strip())
        if WARNING_LINE.match(text):
            self.warnings += 1
        if text.startswith("BENCH "):
            self.bench.append(text.strip())
        found = CENSUS_LINE.match(text)
        if found:
            self.census.append((found.group(1), found.group(2), int(found.group(3))))
        if not self.dropped and self.written + len(text) + 1 <= self.limit:
            self.log.write(text + "\n")
            self.written += len(text) + 1
        else:
            self.dropped += 1
            self.tail.append(text)

    def close(self):
        if self.dropped:
            self.log.write(f"gate-flat: {self.dropped} lines left out of this log past {self.limit} bytes, "
                           f"the last {len(self.tail)} follow\n")
            self.log.write("\n".join(self.tail) + "\n")
        self.log.close()


def verdict(name, judge, status, seconds, expected):
    problems = []
    if status is None:
        problems.append("time-out")
    elif isinstance(status, str):
        problems.append(status)
    elif status != 0:
        problems.append(f"the simulation ended with status {status}")
    if judge.error_count:
        problems.append(f"{judge.error_count} error lines, first: {judge.errors[0]}")
    if "BENCH PASS" not in judge.bench or any(line != "BENCH PASS" for line in judge.bench):
        problems.append(f"the bench printed {'; '.join(judge.bench) if judge.bench else 'no verdict'}")

    tops = [path for module, path, cells in judge.census if module == expected[""][0]]
    if len(tops) != 1:
        problems.append(f"{len(tops)} census lines of {expected[''][0]}, not one")
    else:
        seen = {}
        for module, path, cells in judge.census:
            if path == tops[0]:
                key = ""
            elif path.startswith(tops[0] + "."):
                key = path[len(tops[0]) + 1:]
            else:
                problems.append(f"census of {module} at {path}, outside {tops[0]}")
                continue
            if key in seen:
                problems.append(f"two census lines for {path}")
            seen[key] = (module, cells)
        for key, (module, cells) in expected.items():
            path = f"{tops[0]}.{key}" if key else tops[0]
            if key not in seen:
                problems.append(f"no census line for {module} at {path}")
            elif seen[key] != (module, cells):
                problems.append(f"{path} is {seen[key][0]} with {seen[key][1]} census cells, the netlist has "
                                f"{module} with {cells}")
        for key in seen.keys() - expected.keys():
            problems.append(f"census of {seen[key][0]} at {tops[0]}.{key}, which the top netlist lacks")

    if problems:
        print(f"FAIL gate-flat {name}: " + "; ".join(problems) + f" ({seconds:.0f} s)")
        return 1
    block, cells = next(value for key, value in expected.items() if key)
    warnings = f", {judge.warnings} warning lines" if judge.warnings else ""
    print(f"PASS gate-flat {name}: census of {expected[''][0]} ({expected[''][1]}) and {len(expected) - 1} {block} "
          f"({cells} each) as the netlists hold, BENCH PASS, no error line{warnings} ({seconds:.0f} s)")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--block-netlist", required=True, help="the slice's netlist, for every instance of it")
    parser.add_argument("--sim", required=True, help="four-state simulator command, given the files and the top")
    parser.add_argument("--work", required=True)
    parser.add_argument("--runs", action="append", default=[],
                        help="plusargs of one run; default: every run of the design description")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=float, default=1800, help="seconds a run")
    parser.add_argument("--log-limit", type=int, default=20_000_000, help="bytes of log a run")
    parser.add_argument("--rtl-block", action="store_true",
                        help="simulate the block's RTL in place of its netlist, which the census must reject")
    args = parser.parse_args()

    root = os.getcwd()
    design = json.load(open(args.design))
    bench = [os.path.join(root, path) for path in design["bench"]["files"]]
    netlists = [os.path.abspath(args.top_netlist), os.path.abspath(args.block_netlist)]
    census = os.path.join(root, CENSUS)
    rtl = design["files"] if args.rtl_block else []
    for path in netlists + bench + MODELS + [census] + rtl + design_options.includes(design, root=root):
        if not os.path.exists(path):
            print(f"FAIL gate-flat: {path} is missing")
            return 1

    try:
        block, expected, counted = read_netlists(design["top"], args.top_netlist, args.block_netlist, cell_models())
    except ValueError as problem:
        print(f"FAIL gate-flat: {problem}")
        return 1
    places = sorted(key for key in expected if key)
    print(f"gate-flat: census of the cells without logic ({', '.join(sorted(counted))})")
    print(f"gate-flat: {design['top']} of {args.top_netlist} holds {expected[''][1]} and {block} at "
          f"{', '.join(places)}")
    print(f"gate-flat: {block} of {args.block_netlist} holds {expected[places[0]][1]}")

    # A counter bound into cells with logic slowed the workload run from 35 s
    # to 917 s, so only cells without logic are counted.
    os.makedirs(args.work, exist_ok=True)
    binds = os.path.abspath(os.path.join(args.work, "cell_binds.sv"))
    with open(binds, "w") as out:
        for kind in sorted(counted):
            out.write(f"bind {kind} lpm_cell_count lpm_cell_count ();\n")

    period = design["clocks"][0]["period_ns"]
    timescale = design["bench"].get("timescale", "1ns/1ps")
    cases = [os.path.join(root, path) for path in design["bench"]["data"]]
    runs = args.runs or design["bench"]["plusargs"]
    simulator = shlex.split(args.sim)
    if os.sep in simulator[0]:
        simulator[0] = os.path.abspath(simulator[0])
    compile_options = design_options.options(design, root=root)
    sources = netlists
    if args.rtl_block:
        replaced = set(defined_modules(args.top_netlist))
        sources = [netlists[0]] + [os.path.join(root, path) for path in design["files"]
                                   if os.path.splitext(os.path.basename(path))[0] not in replaced]

    def simulate(entry):
        name = entry.replace("+", "").replace(" ", ",")
        folder = os.path.abspath(os.path.join(args.work, name))
        os.makedirs(folder, exist_ok=True)
        command = (simulator + ["-DFUNCTIONAL", "--timescale", timescale] + compile_options + MODELS + sources + bench
                   + [census, binds, "--top", design["bench"]["top"]] + entry.split()
                   + [f"+cases={cases[0]}", f"+period_ns={period:g}"])
        with open(os.path.join(folder, "sim.cmd"), "w") as out:
            out.write(f"cd {folder} && " + " ".join(shlex.quote(word) for word in command) + "\n")
        judge = Judge(os.path.join(folder, "sim.log"), args.log_limit)
        start = time.monotonic()
        try:
            process = subprocess.Popen(command, cwd=folder, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                       text=True, errors="replace", start_new_session=True)
        except OSError as problem:
            judge.close()
            return name, judge, f"the simulator did not start: {problem}", 0.0
        stopped = threading.Event()

        def stop():
            stopped.set()
            try:
                os.killpg(process.pid, signal.SIGKILL)
            except ProcessLookupError:
                pass

        timer = threading.Timer(args.timeout, stop)
        timer.start()
        for text in process.stdout:
            judge.line(text.rstrip("\n"))
        status = process.wait()
        timer.cancel()
        if stopped.is_set():
            status = None
            judge.line(f"gate-flat: stopped after {args.timeout:.0f} s")
        judge.close()
        return name, judge, status, time.monotonic() - start

    with ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(simulate, runs))
    failed = 0
    for name, judge, status, seconds in results:
        for module, path, cells in judge.census:
            print(f"  {name}: {module} {path} holds {cells} census cells")
        failed += verdict(name, judge, status, seconds, expected)
    print(f"gate-flat: {len(results) - failed} of {len(results)} runs passed, "
          f"{sum(seconds for *_, seconds in results):.0f} s of simulation")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
