#!/usr/bin/env python3
"""Shift a pattern through every scan chain of a final netlist."""

import argparse
import os
import random
import re
import shlex
import subprocess
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
MODELS = [
    os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"),
    os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
    os.path.join(KIT, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
    os.path.join(KIT, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_512x64_c2_bm_bist.v"),
]
SLICES = 4
# inputs held high while the chains shift
HIGH_INPUTS = {"test_mode", "scan_en", "rst_n", "ring_rst_n"}


def read_chains(path):
    chains = []
    for line in open(path):
        words = line.split()
        if words and words[0] == "chain":
            if len(words) < 5 or not words[4].isdigit():
                raise SystemExit(f"FAIL scan: {path}: cannot read '{line.strip()}'")
            chains.append((port_bit(words[2]), port_bit(words[3]), int(words[4])))
    if not chains:
        raise SystemExit(f"FAIL scan: {path} lists no chain")
    return chains


def port_bit(name):
    found = re.fullmatch(r"(scan_in|scan_out)\[(\d+)\]", name)
    if not found:
        raise SystemExit(f"FAIL scan: chain port {name} is not a bit of scan_in or scan_out")
    return int(found.group(2))


def read_ports(netlists, top):
    for path in netlists:
        text = open(path).read()
        module = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)^endmodule", text, re.S | re.M)
        if module:
            ports = {}
            for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", module.group(1), re.M):
                for name in names.split(","):
                    ports[name.strip()] = (direction, width)
            return ports
    raise SystemExit(f"FAIL scan: no netlist defines module {top}")


def write_bench(path, top, ports, chains, seed):
    generator = random.Random(seed)
    steps = max(length for _, _, length in chains) + 2 * 64
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", ""]
    for name, (direction, width) in sorted(ports.items()):
        kind = "logic" if direction == "input" else "wire"
        declaration = f"  {kind} {width} {name}" if width else f"  {kind} {name}"
        if direction == "input":
            declaration += " = '1" if name in HIGH_INPUTS else " = '0"
        lines.append(declaration + ";")
    lines.append("")
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(f"    .{name}({name})" for name in sorted(ports)))
    lines.append("  );")
    lines.append("")
    lines.append("  // 25 MHz shift clock")
    lines.append("  always #20 clk = ~clk;")
    lines.append("")
    lines.append("  int errors [" + str(len(chains)) + "];")
    lines.append("  int compared [" + str(len(chains)) + "];")
    for index, (_, _, length) in enumerate(chains):
        bits = "".join(generator.choice("01") for _ in range(steps))
        lines.append(f"  localparam logic [{steps - 1}:0] PATTERN_{index} = {steps}'b{bits[::-1]};")
    lines.append("")
    lines.append("  initial begin")
    lines.append("    repeat (2) @(negedge clk);")
    lines.append(f"    for (int step = 0; step < {steps}; step++) begin")
    lines.append("      @(negedge clk);")
    for index, (scan_in, scan_out, length) in enumerate(chains):
        lines.append(f"      if (step >= {length}) begin")
        lines.append(f"        compared[{index}]++;")
        lines.append(f"        if (scan_out[{scan_out}] !== PATTERN_{index}[step - {length}])")
        lines.append(f"          errors[{index}]++;")
        lines.append("      end")
        lines.append(f"      scan_in[{scan_in}] = PATTERN_{index}[step];")
    lines.append("    end")
    for index, (scan_in, scan_out, length) in enumerate(chains):
        lines.append(f'    $display("SCAN chain {index} scan_in[{scan_in}] scan_out[{scan_out}] length {length}: '
                     f'%0d bits compared, %0d wrong", compared[{index}], errors[{index}]);')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as bench:
        bench.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="final netlist, the top's first")
    parser.add_argument("--chains", required=True, help="chains.txt of the top level")
    parser.add_argument("--slice-chains", help="chains.txt of the slice, at the top")
    parser.add_argument("--sim", required=True, help="simulator command, given the files and the top module")
    parser.add_argument("--work", required=True, help="folder for the testbench and the log")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    for path in args.netlist + [args.chains] + ([args.slice_chains] if args.slice_chains else []) + MODELS:
        if not os.path.exists(path):
            print(f"FAIL scan: {path} is missing")
            return 1
    chains = read_chains(args.chains)
    # slice s shifts on scan_in and scan_out bits 2s+1:2s
    if args.slice_chains:
        for copy in range(SLICES):
            chains += [(2 * copy + scan_in, 2 * copy + scan_out, length)
                       for scan_in, scan_out, length in read_chains(args.slice_chains)]
    ports = read_ports(args.netlist, args.top)
    for needed in ("clk", "scan_in", "scan_out", "scan_en", "test_mode"):
        if needed not in ports:
            print(f"FAIL scan: {args.top} has no port {needed}")
            return 1

    os.makedirs(args.work, exist_ok=True)
    bench = os.path.join(args.work, "scan_shift_tb.sv")
    write_bench(bench, args.top, ports, chains, args.seed)
    command = shlex.split(args.sim) + MODELS + args.netlist + [bench, "--top", "scan_shift_tb"]
    log_path = os.path.join(args.work, "scan_shift.log")
    with open(log_path, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    log = open(log_path).read()
    results = re.findall(r"^SCAN chain (\d+) (\S+) (\S+) length (\d+): (\d+) bits compared, (\d+) wrong", log, re.M)
    if status != 0 or len(results) != len(chains):
        print("\n".join(log.splitlines()[-15:]))
        print(f"FAIL scan: the simulation ended with status {status} and reported {len(results)} of {len(chains)} chains")
        return 1
    failed = 0
    for index, scan_in, scan_out, length, compared, wrong in results:
        ok = int(compared) > 0 and int(wrong) == 0
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'} scan chain {index} from {scan_in} to {scan_out}: {length} flops, "
              f"{compared} bits compared, {wrong} wrong")
    print(f"scan {args.top}: {'FAIL' if failed else 'PASS'}, {len(chains)} chains at 25 MHz, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
