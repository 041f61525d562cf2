#!/usr/bin/env python3
"""Shift a pattern through the whole of every scan chain of a final netlist."""

import argparse
import os
import random
import re
import shlex
import sys
from dataclasses import dataclass

import sim_result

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
# bits shifted out after the loaded state of the longest chain
TAIL = 64
# lengths tried around the listed one when a stream is wrong
FIT_RANGE = 64
TIMEOUT = 1800


@dataclass
class Chain:
    number: int
    scan_in: int
    scan_out: int
    flops: int
    lockups: int
    module: str


def read_chains(path, module):
    chains = []
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#") or words[0] in ("flop", "lockup"):
            continue
        if words[0] != "chain" or len(words) != 6 or not all(word.isdigit() for word in words[1:2] + words[4:]):
            raise SystemExit(f"FAIL scan: {path}: cannot read '{line.strip()}'")
        chains.append(Chain(int(words[1]), port_bit(words[2], "scan_in"), port_bit(words[3], "scan_out"),
                            int(words[4]), int(words[5]), module))
    if not chains:
        raise SystemExit(f"FAIL scan: {path} lists no chain")
    return chains


def port_bit(name, port):
    found = re.fullmatch(rf"{port}\[(\d+)\]", name)
    if not found:
        raise SystemExit(f"FAIL scan: chain port {name} is not a bit of {port}")
    return int(found.group(1))


def module_text(netlists, name):
    for path in netlists:
        text = open(path).read()
        module = re.search(rf"^module\s+{re.escape(name)}\s*\((.*?)^endmodule", text, re.S | re.M)
        if module:
            return module.group(1)
    raise SystemExit(f"FAIL scan: no netlist defines module {name}")


def read_ports(text):
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    return ports


def netlist_lockups(text, chain):
    return len(re.findall(rf"^\s*sg13g2_dllrq_1\s+scan_lockup_{chain}_\d+\s*\(", text, re.M))


def write_bench(path, top, ports, chains, patterns, steps):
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
    for index, pattern in enumerate(patterns):
        lines.append(f"  localparam logic [{steps - 1}:0] PATTERN_{index} = {steps}'h{pattern:x};")
        lines.append(f"  logic [{steps - 1}:0] unloaded_{index};")
    lines.append("")
    lines.append("  initial begin")
    lines.append("    repeat (2) @(negedge clk);")
    lines.append(f"    for (int step = 0; step < {steps}; step++) begin")
    lines.append("      @(negedge clk);")
    for index, chain in enumerate(chains):
        lines.append(f"      unloaded_{index}[step] = scan_out[{chain.scan_out}];")
        lines.append(f"      scan_in[{chain.scan_in}] = PATTERN_{index}[step];")
    lines.append("    end")
    for index in range(len(chains)):
        lines.append(f'    $display("SCAN unloaded {index} %b", unloaded_{index});')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as bench:
        bench.write("\n".join(lines) + "\n")


def wrong_bits(unloaded, shifted, length):
    return sum(unloaded[step] != shifted[step - length] for step in range(length, len(unloaded)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="final netlist, the top's first")
    parser.add_argument("--chains", required=True, help="chains.txt of the top level")
    parser.add_argument("--slice-chains", help="chains.txt of the slice, at the top")
    parser.add_argument("--slice-top", default="lpm_slice", help="module of the slice, at the top")
    parser.add_argument("--sim", required=True, help="simulator command, given the files and the top module")
    parser.add_argument("--work", required=True, help="folder for the testbench and the log")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    for path in args.netlist + [args.chains] + ([args.slice_chains] if args.slice_chains else []) + MODELS:
        if not os.path.exists(path):
            print(f"FAIL scan: {path} is missing")
            return 1
    chains = read_chains(args.chains, args.top)
    # slice s shifts on scan_in and scan_out bits 2s+1:2s
    if args.slice_chains:
        for copy in range(SLICES):
            for chain in read_chains(args.slice_chains, args.slice_top):
                chain.scan_in += 2 * copy
                chain.scan_out += 2 * copy
                chains.append(chain)
    top_text = module_text(args.netlist, args.top)
    ports = read_ports(top_text)
    for needed in ("clk", "scan_in", "scan_out", "scan_en", "test_mode"):
        if needed not in ports:
            print(f"FAIL scan: {args.top} has no port {needed}")
            return 1

    # listed lockup latches against the netlist
    texts = {args.top: top_text}
    found_lockups = []
    for chain in chains:
        if chain.module not in texts:
            texts[chain.module] = module_text(args.netlist, chain.module)
        found_lockups.append(netlist_lockups(texts[chain.module], chain.number))

    # one pattern a chain: load the longest, unload its state and a tail
    steps = 2 * max(chain.flops for chain in chains) + TAIL
    generator = random.Random(args.seed)
    patterns = [generator.getrandbits(steps) for _ in chains]

    os.makedirs(args.work, exist_ok=True)
    bench = os.path.join(args.work, "scan_shift_tb.sv")
    write_bench(bench, args.top, ports, chains, patterns, steps)
    command = shlex.split(args.sim) + MODELS + args.netlist + [bench, "--top", "scan_shift_tb"]
    log_path = os.path.join(args.work, "scan_shift.log")
    status = sim_result.run(command, log_path, TIMEOUT)
    log = open(log_path, errors="replace").read()
    problems = sim_result.judge(log, status)
    streams = dict(re.findall(r"^SCAN unloaded (\d+) ([01xzXZ]+)$", log, re.M))
    if problems or len(streams) != len(chains) or any(len(stream) != steps for stream in streams.values()):
        print("\n".join(line[:200] for line in log.splitlines()[-15:]))
        print(f"FAIL scan: the simulation unloaded {len(streams)} of {len(chains)} chains of {steps} shifts"
              + "".join(f"; {problem}" for problem in problems))
        return 1

    # every bit out once the chain is loaded
    failed = 0
    for index, chain in enumerate(chains):
        unloaded = streams[str(index)][::-1].lower()
        shifted = format(patterns[index], f"0{steps}b")[::-1]
        compared = steps - chain.flops
        wrong = wrong_bits(unloaded, shifted, chain.flops)
        problems = []
        if wrong:
            fits = [length for length in range(max(1, chain.flops - FIT_RANGE), chain.flops + FIT_RANGE + 1)
                    if not wrong_bits(unloaded, shifted, length)]
            problems.append(f"it shifts as {fits[0]} flops" if fits else
                            f"no length within {FIT_RANGE} of the listed one matches")
        if found_lockups[index] != chain.lockups:
            problems.append(f"the netlist has {found_lockups[index]} lockup latches scan_lockup_{chain.number}_* "
                            f"in {chain.module}")
        ok = not problems
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'} scan chain {index} from scan_in[{chain.scan_in}] to scan_out[{chain.scan_out}]: "
              f"{chain.flops} flops, {chain.lockups} lockup latches, {compared} bits compared, {wrong} wrong"
              + "".join(f", {problem}" for problem in problems))
    print(f"scan {args.top}: {'FAIL' if failed else 'PASS'}, {len(chains)} chains at 25 MHz over {steps} shifts, "
          f"{failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
