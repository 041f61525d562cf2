#!/usr/bin/env python3
"""Load, capture and unload random patterns through every scan chain of the final netlists and compare each
captured bit with the synthesized netlist clocked once from the same state and inputs."""

import argparse
import json
import os
import random
import re
import shlex
import signal
import subprocess
import sys
import time
from dataclasses import dataclass, field

from scan_shift import MODELS, module_text, read_chains, read_ports

CELLS = MODELS[1]
SCAN_PORTS = {"test_mode", "scan_en", "scan_in", "scan_out"}
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+")
SPARE_PREFIX = "spare_"
SEQUENTIAL = re.compile(r"sg13g2_(s?df|dl[hl])\w*")
REFERENCE_FLOP = re.compile(r"sg13g2_dfrbpq_\d+")
MACRO = re.compile(r"RM_IHPSG13_\w+")
REFERENCE_SUFFIX = "_capture_reference"
SRAM_MODEL = "i_SRAM_1P_behavioral_bm_bist"
PERIOD_NS = 40
LOG_LIMIT = 64 << 20


@dataclass
class Instance:
    cell: str
    name: str
    pins: dict


@dataclass
class Link:
    number: int
    scan_in: int
    scan_out: int
    owner: str
    flops: list = field(default_factory=list)
    lockups: list = field(default_factory=list)


def fail(message):
    raise SystemExit(f"FAIL scan capture: {message}")


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


def path(*names):
    return ".".join(escaped(name) for name in names)


def read_instances(text):
    body = text.split(";", 1)[1]
    instances = {}
    for cell, name, pins in re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", body,
                                       re.S | re.M):
        if cell in ("input", "output", "wire", "inout", "assign"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", pins):
            nets = net[1:-1].split(",") if net.startswith("{") else [net]
            connections[pin] = [plain(bit) for bit in nets if bit.strip()]
        instances[plain(name)] = Instance(cell, plain(name), connections)
    return instances


def cell_outputs(path_name):
    outputs = {}
    for name, body in re.findall(r"^module\s+(\w+)\s*\(.*?\);(.*?)^endmodule", open(path_name).read(), re.S | re.M):
        outputs[name] = {pin.strip() for line in re.findall(r"^\s*output\s+([^;]+);", body, re.M)
                         for pin in line.split(",")}
    return outputs


def bits(port, width):
    if not width:
        return [port]
    high, low = (int(value) for value in width[1:-1].split(":"))
    return [f"{port}[{bit}]" for bit in range(high, low - 1, -1)]


def pin_bits(instance, pin, ports):
    """Net of each bit of an instance's pin, index 0 the least significant."""
    nets = instance.pins.get(pin, [])
    width = len(bits(pin, ports[pin][1])) if pin in ports else 1
    if len(nets) == 1 and width > 1:
        fail(f"{instance.name}.{pin} is connected to a whole bus, which the trace does not follow")
    if len(nets) != width:
        fail(f"{instance.name}.{pin} has {len(nets)} nets for {width} bits")
    return nets[::-1]


def drivers(instances, outputs, block_ports, block):
    driven = {}
    for instance in instances.values():
        if instance.cell == block:
            for pin, (direction, width) in block_ports.items():
                nets = instance.pins.get(pin, [])
                if direction == "output" and len(nets) == len(bits(pin, width)):
                    for bit, net in enumerate(nets[::-1]):
                        driven[net] = (instance, pin, bit)
        else:
            for pin in outputs.get(instance.cell, ()):
                for net in instance.pins.get(pin, []):
                    driven[net] = (instance, pin, None)
    return driven


def trace_back(net, driven, outputs):
    """Ports, block pins and sequential cells that reach a net through combinational cells."""
    reached, seen, pending = set(), set(), [net]
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net not in driven:
            reached.add(("port", net))
            continue
        instance, pin, bit = driven[net]
        if bit is not None or SEQUENTIAL.fullmatch(instance.cell):
            reached.add((instance.name, pin, bit))
            continue
        for input_pin, nets in instance.pins.items():
            if input_pin not in outputs[instance.cell]:
                pending.extend(nets)
    return reached


def read_links(chains_path, owner):
    links = []
    for chain in read_chains(chains_path, owner):
        links.append(Link(chain.number, chain.scan_in, chain.scan_out, owner))
    by_number = {link.number: link for link in links}
    current = None
    for line in open(chains_path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain":
            current = by_number[int(words[1])]
        elif words[0] == "flop" and current and len(words) in (3, 4):
            current.flops.append(re.sub(r"\\(.)", r"\1", words[1]))
        elif words[0] == "lockup" and current and len(words) == 3:
            current.lockups.append(len(current.flops))
        else:
            fail(f"{chains_path}: cannot read '{line.strip()}'")
    for link, chain in zip(links, read_chains(chains_path, owner)):
        if len(link.flops) != chain.flops or len(link.lockups) != chain.lockups:
            fail(f"{chains_path}: chain {link.number} lists {len(link.flops)} flops and {len(link.lockups)} lockup "
                 f"latches against {chain.flops} and {chain.lockups} in its heading")
    return links


def flop_names(instances, pattern, level, what):
    names = {name for name, instance in instances.items() if pattern.fullmatch(instance.cell)}
    strays = {instance.cell for instance in instances.values()
              if SEQUENTIAL.fullmatch(instance.cell) and not pattern.fullmatch(instance.cell)
              and not (what == "final" and instance.cell.startswith("sg13g2_dllrq"))}
    if strays:
        fail(f"the {what} netlist of {level} has sequential cells {', '.join(sorted(strays))} that the check does not "
             f"model")
    return names


def reference_copy(paths, target, counts, block, copies):
    """Copy the synthesized netlists with renamed modules and with every flop's state on ports of the top."""
    sizes = {module: count + (len(copies) * counts[block] if block and module != block else 0)
             for module, count in counts.items()}
    numbers = {module: {} for module in counts}

    def instance(found):
        indent, cell, gap, name, rest = found.groups()
        if cell == block:
            low = counts[current] + copies.index(plain(name)) * counts[block]
            bus = f"[{low + counts[block] - 1}:{low}]"
            return (f"{indent}{cell}{REFERENCE_SUFFIX}{gap}{name}{rest}.capture_load(capture_load), "
                    f".capture_value(capture_value{bus}), .capture_next(capture_next{bus}), ")
        if REFERENCE_FLOP.fullmatch(cell):
            flops = numbers[current]
            flops[plain(name)] = number = len(flops)
            return (f"{indent}scan_capture_flop{gap}{name}{rest}.LOAD(capture_load), .VALUE(capture_value[{number}]), "
                    f".NEXT(capture_next[{number}]), ")
        return found.group(0)

    with open(target, "w") as copy:
        for source in paths:
            for text in re.split(r"(?=^\s*module\s)", open(source).read(), flags=re.M):
                header = re.match(r"(\s*module\s+)(\w+)(\s*\()([^;]*);", text)
                if header:
                    current = header.group(2)
                    if re.search(r"\b(input|output|inout)\b", header.group(4)):
                        fail(f"the header of {current} declares its ports, which the reference copy does not follow")
                    text = (f"{header.group(1)}{current}{REFERENCE_SUFFIX}{header.group(3)}capture_load, capture_value, "
                            f"capture_next, {header.group(4)};\n  input capture_load;\n"
                            f"  input [{sizes[current] - 1}:0] capture_value;\n"
                            f"  output [{sizes[current] - 1}:0] capture_next;" + text[header.end():])
                    text = re.sub(r"^(\s*)([A-Za-z_][\w$]*)(\s+)(\\\S+|[A-Za-z_][\w$]*)(\s*\()", instance, text,
                                  flags=re.M)
                copy.write(text)
    for module, count in counts.items():
        if len(numbers[module]) != count:
            fail(f"the reference copy numbered {len(numbers[module])} flops of {module}, not {count}")
    return numbers


def literal(width, value):
    return f"{width}'h{value:x}"


def declarations(ports, held, prefix=""):
    lines = []
    for name, (direction, width) in sorted(ports.items()):
        kind = "logic" if direction == "input" else "wire"
        line = f"  {kind} {width + ' ' if width else ''}{prefix if direction == 'output' else ''}{name}"
        lines.append(line + (f" = {held.get(name, 0)};" if direction == "input" else ";"))
    return lines


def input_task(inputs, ports):
    lines = ["  task automatic apply_inputs(input int pattern);", "    case (pattern)"]
    for pattern, values in enumerate(inputs):
        lines.append(f"      {pattern}: begin")
        for name, value in values.items():
            lines.append(f"        {name} = {literal(max(1, len(bits(name, ports[name][1]))), value)};")
        lines.append("      end")
    return lines + ["    endcase", "  endtask", ""]


def write_netlist_bench(bench, top, ports, links, loads, inputs, held, capture_clock, srams, steps):
    patterns = len(loads)
    lines = ["`timescale 1ns/1ps", "", "module scan_capture_tb;", ""] + declarations(ports, held)
    lines += ["", f"  {top} dut ("]
    lines.append(",\n".join(f"    .{name}({name})" for name in sorted(ports)))
    lines += ["  );", "", f"  always #{PERIOD_NS // 2} {capture_clock} = ~{capture_clock};", ""]
    for index in range(len(links)):
        lines.append(f"  logic [{steps - 1}:0] load_{index} [{patterns}];")
        lines.append(f"  logic [{steps - 1}:0] unloaded_{index};")
    lines += ["", "  initial begin"]
    for pattern in range(patterns):
        for index in range(len(links)):
            lines.append(f"    load_{index}[{pattern}] = {literal(steps, loads[pattern][index])};")
    lines += ["  end", ""]

    # known SRAM content, so that reads during the shift give known data
    lines.append("  initial begin")
    for sram in srams:
        model = path("dut", *sram, SRAM_MODEL)
        lines.append(f"    foreach ({model}.memory[address]) {model}.memory[address] = {{$urandom, $urandom}};")
        lines.append(f"    {model}.dr_r = {{$urandom, $urandom}};")
    lines += ["  end", ""] + input_task(inputs, ports)

    lines += ["  initial begin",
              f"    repeat (2) @(negedge {capture_clock});",
              f"    for (int pattern = 0; pattern <= {patterns}; pattern++) begin",
              "      scan_en = 1;",
              f"      for (int step = 0; step < {steps}; step++) begin"]
    for index, link in enumerate(links):
        lines.append(f"        unloaded_{index}[step] = scan_out[{link.scan_out}];")
        lines.append(f"        if (pattern < {patterns}) scan_in[{link.scan_in}] = load_{index}[pattern][step];")
    lines += [f"        @(negedge {capture_clock});", "      end", "      if (pattern > 0) begin"]
    for index in range(len(links)):
        lines.append(f'        $display("CAPTURE unloaded %0d {index} %b", pattern - 1, unloaded_{index});')
    lines += ["      end", f"      if (pattern == {patterns}) break;", "",
              "      scan_en = 0;",
              "      apply_inputs(pattern);"]
    for number, sram in enumerate(srams):
        lines.append(f'      $display("CAPTURE sram %0d {number} %b", pattern, {path("dut", *sram)}.A_DOUT);')
    lines += [f"      @(negedge {capture_clock});",
              "    end",
              f'    $display("CAPTURE done {patterns}");',
              "    $finish;",
              "  end", "", "endmodule"]
    with open(bench, "w") as file:
        file.write("\n".join(lines) + "\n")


def write_reference_bench(bench, top, ports, states, inputs, held, capture_clock, srams, sram_values, flops):
    patterns = len(states)
    lines = ["`timescale 1ns/1ps", "",
             "module scan_capture_flop (output Q, input CLK, input D, input RESET_B, input LOAD, input VALUE,",
             "                          output logic NEXT);",
             "  assign Q = VALUE;",
             "  always @(posedge LOAD) NEXT = VALUE;",
             "  always @(posedge CLK or negedge RESET_B)",
             "    if (!RESET_B) NEXT <= 1'b0;",
             "    else NEXT <= D;",
             "endmodule", "",
             "module scan_capture_reference_tb;", ""] + declarations(ports, held, "reference_")
    lines += ["  logic capture_load = 0;",
              f"  logic [{flops - 1}:0] capture_value;",
              f"  wire [{flops - 1}:0] capture_next;",
              f"  logic [{flops - 1}:0] state [{patterns}];", "",
              f"  {top}{REFERENCE_SUFFIX} reference ("]
    connections = ["    .capture_load(capture_load)", "    .capture_value(capture_value)",
                   "    .capture_next(capture_next)"]
    for name, (direction, _) in sorted(ports.items()):
        connections.append(f"    .{name}({'reference_' if direction == 'output' else ''}{name})")
    lines += [",\n".join(connections), "  );", "", "  initial begin"]
    for pattern in range(patterns):
        lines.append(f"    state[{pattern}] = {literal(flops, states[pattern])};")
    lines += ["  end", ""] + input_task(inputs, ports)

    # SRAM outputs taken from the final netlists' run
    lines += ["  task automatic apply_srams(input int pattern);", "    case (pattern)"]
    for pattern in range(patterns):
        lines.append(f"      {pattern}: begin")
        for number, sram in enumerate(srams):
            value = sram_values[(pattern, number)]
            lines.append(f"        force {path('reference', *sram)}.A_DOUT = {len(value)}'b{value};")
        lines.append("      end")
    lines += ["    endcase", "  endtask", ""]

    lines += ["  initial begin",
              f"    for (int pattern = 0; pattern < {patterns}; pattern++) begin",
              "      apply_inputs(pattern);",
              "      apply_srams(pattern);",
              "      capture_value = state[pattern];",
              "      #1 capture_load = 1;",
              "      #1 capture_load = 0;",
              f"      #{PERIOD_NS // 2} {capture_clock} = 1;",
              f"      #{PERIOD_NS // 2} {capture_clock} = 0;",
              '      #1 $display("CAPTURE reference %0d %b", pattern, capture_next);',
              "    end",
              f'    $display("CAPTURE done {patterns}");',
              "    $finish;",
              "  end", "", "endmodule"]
    with open(bench, "w") as file:
        file.write("\n".join(lines) + "\n")


def simulate(command, log_path, timeout):
    start = time.monotonic()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        problem = None
        while process.poll() is None:
            time.sleep(1)
            if time.monotonic() - start > timeout:
                problem = f"did not end within {timeout} s"
            elif os.path.getsize(log_path) > LOG_LIMIT:
                problem = f"wrote more than {LOG_LIMIT >> 20} MiB"
            if problem:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
    return process.returncode, problem, time.monotonic() - start


def read_log(log_path, forms, patterns):
    """Each line of the log in one of the bench's forms, or the run fails."""
    found = {form: [] for form in forms}
    unparsed = []
    done = False
    for line in open(log_path, errors="replace"):
        line = line.rstrip("\n")
        for form, pattern in forms.items():
            match = re.fullmatch(pattern, line)
            if match:
                found[form].append(match.groups())
                break
        else:
            if line == f"CAPTURE done {patterns}":
                done = True
            else:
                unparsed.append(line)
    return found, unparsed, done


def judge_run(what, log_path, status, problem, unparsed, done):
    problems = [f"the {what} run {problem}"] if problem else []
    if status != 0:
        problems.append(f"the {what} run ended with status {status}")
    if unparsed:
        problems.append(f"{len(unparsed)} lines of the {what} run are not the bench's, first '{unparsed[0][:160]}'")
    if not done:
        problems.append(f"the {what} bench did not finish")
    if problems:
        print("\n".join(line[:200] for line in open(log_path, errors="replace").read().splitlines()[-10:]))
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--design", required=True, help="design description of the level, for clocks and resets")
    parser.add_argument("--netlist", action="append", required=True, help="final netlist, the top's first")
    parser.add_argument("--reference", action="append", required=True,
                        help="synthesized netlist of the same module, the top's first")
    parser.add_argument("--chains", required=True, help="chains.txt of the top level")
    parser.add_argument("--slice-chains", help="chains.txt of the block placed in the top")
    parser.add_argument("--sim", required=True, help="four-state simulator command, given the files and the top")
    parser.add_argument("--work", required=True)
    parser.add_argument("--patterns", type=int, default=256)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    for name in args.netlist + args.reference + [args.chains, args.design] + MODELS + \
            ([args.slice_chains] if args.slice_chains else []):
        if not os.path.exists(name):
            fail(f"{name} is missing")
    design = json.load(open(args.design))
    capture_clock = design["clocks"][0]["port"]
    resets = [design["reset"]] + design.get("more_resets", [])
    held = {reset["port"]: 1 if reset["active"] == "low" else 0 for reset in resets}
    held["test_mode"] = 1
    held["scan_en"] = 1
    stopped = {clock["port"] for clock in design["clocks"]}

    # netlists of both kinds
    defined = {}
    for kind, paths in (("final", args.netlist), ("reference", args.reference)):
        for name in paths:
            for module in re.findall(r"^\s*module\s+(\w+)", open(name).read(), re.M):
                defined.setdefault(kind, {})[module] = name
    if set(defined["final"]) != set(defined["reference"]):
        fail(f"the final netlists define {sorted(defined['final'])}, the synthesized {sorted(defined['reference'])}")
    if args.top not in defined["final"]:
        fail(f"no netlist defines {args.top}")
    blocks = sorted(set(defined["final"]) - {args.top})
    if bool(blocks) != bool(args.slice_chains) or len(blocks) > 1:
        fail(f"modules {blocks} below the top need exactly one chain listing, got "
             f"{'one' if args.slice_chains else 'none'}")
    block = blocks[0] if blocks else None
    texts = {kind: {module: module_text(paths, module) for module in defined["final"]}
             for kind, paths in (("final", args.netlist), ("reference", args.reference))}
    instances = {kind: {module: read_instances(text) for module, text in modules.items()}
                 for kind, modules in texts.items()}
    ports = read_ports(texts["final"][args.top])
    reference_ports = read_ports(texts["reference"][args.top])
    for name in ("scan_in", "scan_out", "scan_en", "test_mode", capture_clock):
        if name not in ports:
            fail(f"{args.top} has no port {name}")
    for name, (direction, width) in reference_ports.items():
        if ports.get(name) != (direction, width):
            fail(f"port {name} of the synthesized {args.top} is not a port of the same kind in the final netlist")

    # chains, a block's placed by tracing the top's scan pins
    links = read_links(args.chains, args.top)
    levels = [() for _ in links]
    copies = []
    if block:
        outputs = cell_outputs(CELLS)
        block_ports = read_ports(texts["final"][block])
        top_instances = instances["final"][args.top]
        driven = drivers(top_instances, outputs, block_ports, block)
        copies = sorted(name for name, instance in top_instances.items() if instance.cell == block)
        out_pins = {}
        for bit in range(len(bits("scan_out", ports["scan_out"][1]))):
            reached = [item for item in trace_back(f"scan_out[{bit}]", driven, outputs)
                       if item[0] in copies and item[1] == "scan_out"]
            if len(reached) == 1:
                out_pins[(reached[0][0], reached[0][2])] = bit
        for copy in copies:
            in_nets = pin_bits(top_instances[copy], "scan_in", block_ports)
            for link in read_links(args.slice_chains, block):
                reached = {item for item in trace_back(in_nets[link.scan_in], driven, outputs) if item[0] == "port"}
                found = [re.fullmatch(r"scan_in\[(\d+)\]", item[1]) for item in reached]
                if len(found) != 1 or not found[0] or (copy, link.scan_out) not in out_pins:
                    fail(f"chain {link.number} of {copy} is not reached from exactly one scan_in bit and one "
                         f"scan_out bit of {args.top} ({sorted(reached)})")
                link.scan_in = int(found[0].group(1))
                link.scan_out = out_pins[(copy, link.scan_out)]
                links.append(link)
                levels.append((copy,))

    # flop names in chains and both netlists
    for module in texts["final"]:
        listing = args.chains if module == args.top else args.slice_chains
        listed = [flop for link in read_links(listing, module) for flop in link.flops]
        scanned = flop_names(instances["final"][module], SCAN_FLOP, module, "final")
        reference = flop_names(instances["reference"][module], REFERENCE_FLOP, module, "synthesized")
        # Spare flip-flops are scan flip-flops that the layout adds outside every
        # chain, so they are left out here, and none may be in the synthesized
        # netlist.
        spares = {name for name in scanned if name.startswith(SPARE_PREFIX)}
        if spares & reference:
            fail(f"{module}: spare flops {sorted(spares & reference)[:3]} are in the synthesized netlist")
        scanned -= spares
        if len(set(listed)) != len(listed) or set(listed) != scanned or scanned != reference:
            fail(f"{module}: {len(listed)} flops listed in chains, {len(scanned)} scan flops in the final netlist, "
                 f"{len(reference)} flops in the synthesized one, first differences "
                 f"{sorted(set(listed) ^ scanned)[:3]} {sorted(scanned ^ reference)[:3]}")

    # macros in both netlists
    srams = []
    for module in texts["final"]:
        final_macros = {name for name, instance in instances["final"][module].items() if MACRO.fullmatch(instance.cell)}
        reference_macros = {name for name, instance in instances["reference"][module].items()
                            if MACRO.fullmatch(instance.cell)}
        if final_macros != reference_macros:
            fail(f"{module}: macros {sorted(final_macros ^ reference_macros)} are not in both netlists")
        prefixes = [()] if module == args.top else [(copy,) for copy in copies]
        srams += [prefix + (name,) for prefix in prefixes for name in sorted(final_macros)]

    # random loads and inputs
    steps = max(len(link.flops) for link in links)
    generator = random.Random(args.seed)
    loads = [[generator.getrandbits(steps) for _ in links] for _ in range(args.patterns)]
    inputs = []
    for _ in range(args.patterns):
        values = {}
        for name, (direction, width) in sorted(ports.items()):
            if direction == "input" and name not in held and name not in stopped and name not in SCAN_PORTS:
                values[name] = generator.getrandbits(len(bits(name, width)))
        inputs.append(values)

    if block and sorted(name for name, instance in instances["reference"][args.top].items()
                        if instance.cell == block) != copies:
        fail(f"the synthesized {args.top} does not place {block} under the names of the final netlist")

    # reference flops and loaded states
    counts = {module: len(flop_names(instances["reference"][module], REFERENCE_FLOP, module, "synthesized"))
              for module in texts["reference"]}
    bases = {(): 0}
    for number, copy in enumerate(copies):
        bases[(copy,)] = counts[args.top] + number * counts[block]
    os.makedirs(args.work, exist_ok=True)
    copy_path = os.path.join(args.work, "reference.v")
    numbers = reference_copy(args.reference, copy_path, counts, block, copies)
    places = [[bases[levels[index]] + numbers[link.owner][flop] for flop in link.flops]
              for index, link in enumerate(links)]
    flops = sum(counts[args.top if not level else block] for level in bases)
    if sorted(place for chain in places for place in chain) != list(range(flops)):
        fail("the chains do not reach every flop of the synthesized netlists exactly once")
    states = []
    for pattern in range(args.patterns):
        state = ["0"] * flops
        for index in range(len(links)):
            shifted = format(loads[pattern][index], f"0{steps}b")
            for position, place in enumerate(places[index]):
                state[flops - 1 - place] = shifted[position]
        states.append(int("".join(state), 2))

    # final netlists: load, capture, unload
    netlist_bench = os.path.join(args.work, "scan_capture_tb.sv")
    write_netlist_bench(netlist_bench, args.top, ports, links, loads, inputs, held, capture_clock, srams, steps)
    command = (shlex.split(args.sim) + ["-DFUNCTIONAL"] + MODELS + args.netlist
               + [netlist_bench, "--top", "scan_capture_tb", "--seed", str(args.seed)])
    netlist_log = os.path.join(args.work, "netlist.log")
    status, problem, netlist_seconds = simulate(command, netlist_log, args.timeout)
    found, unparsed, done = read_log(netlist_log, {"unloaded": r"CAPTURE unloaded (\d+) (\d+) ([01xzXZ]+)",
                                                   "sram": r"CAPTURE sram (\d+) (\d+) ([01xzXZ]+)"}, args.patterns)
    problems = judge_run("netlist", netlist_log, status, problem, unparsed, done)
    streams = {(int(pattern), int(index)): value.lower()[::-1] for pattern, index, value in found["unloaded"]}
    sram_values = {(int(pattern), int(number)): value.lower() for pattern, number, value in found["sram"]}
    for pattern in range(args.patterns):
        for index in range(len(links)):
            if len(streams.get((pattern, index), "")) != steps:
                problems.append(f"pattern {pattern} of chain {index} has {len(streams.get((pattern, index), ''))} "
                                f"of {steps} unloaded bits")
        for number in range(len(srams)):
            if (pattern, number) not in sram_values:
                problems.append(f"pattern {pattern} has no output of SRAM {number}")
    if problems:
        print(f"FAIL scan capture {args.top}: " + "; ".join(problems[:5]) + f" (see {netlist_log})")
        return 1

    # synthesized netlists: one capture clock
    # They run apart from the final netlists, because in one run with them the
    # state load slowed every shift cycle about tenfold.
    reference_bench = os.path.join(args.work, "scan_capture_reference_tb.sv")
    reference_held = dict(held, scan_en=0)
    write_reference_bench(reference_bench, args.top, reference_ports, states, inputs, reference_held, capture_clock,
                          srams, sram_values, flops)
    command = (shlex.split(args.sim) + ["-DFUNCTIONAL"] + MODELS
               + [copy_path, reference_bench, "--top", "scan_capture_reference_tb"])
    reference_log = os.path.join(args.work, "reference.log")
    status, problem, reference_seconds = simulate(command, reference_log, args.timeout)
    found, unparsed, done = read_log(reference_log, {"reference": r"CAPTURE reference (\d+) ([01xzXZ]+)"},
                                     args.patterns)
    problems = judge_run("reference", reference_log, status, problem, unparsed, done)
    captured = {int(pattern): value.lower()[::-1] for pattern, value in found["reference"]}
    for pattern in range(args.patterns):
        if len(captured.get(pattern, "")) != flops:
            problems.append(f"pattern {pattern} has {len(captured.get(pattern, ''))} of {flops} reference bits")
    if problems:
        print(f"FAIL scan capture {args.top}: " + "; ".join(problems[:5]) + f" (see {reference_log})")
        return 1
    unknown_sram = sum(value.count("x") + value.count("z") for value in sram_values.values())

    # captured bits against the reference
    totals = {"compared": 0, "masked": 0, "wrong": 0, "changed": 0, "moved": 0}
    crossings = exercised = 0
    failed = 0
    for index, link in enumerate(links):
        length = len(link.flops)
        compared = masked = changed = 0
        wrong = []
        seen = [set() for _ in range(length)]
        moved = set()
        for pattern in range(args.patterns):
            unloaded = streams[(pattern, index)]
            shifted = format(loads[pattern][index], f"0{steps}b")
            for position in range(length):
                expected = captured[pattern][places[index][position]]
                got = unloaded[length - 1 - position]
                if expected not in "01":
                    masked += 1
                    continue
                compared += 1
                if expected != shifted[position]:
                    changed += 1
                    moved.add(position)
                seen[position].add(expected)
                if got != expected:
                    wrong.append((pattern, link.flops[position], expected, got))
        # bits below a lockup latch cross it on their way out
        passed = set()
        below = []
        for position in range(length):
            below.append(set(passed))
            passed |= seen[position]
        good = sum(1 for position in link.lockups if below[position] == {"0", "1"})
        crossings += len(link.lockups)
        exercised += good
        unseen = length - sum(1 for values in seen if values)
        ok = not wrong and good == len(link.lockups) and unseen == 0 and changed > 0
        failed += not ok
        name = "/".join(levels[index] + (f"chain {link.number}",))
        print(f"{'PASS' if ok else 'FAIL'} capture {name} from scan_in[{link.scan_in}] to scan_out[{link.scan_out}]: "
              f"{length} flops ({len(moved)} took a new value), {compared} bits compared "
              f"({changed} changed by the capture), {masked} masked, "
              f"{len(wrong)} wrong, "
              f"{good} of {len(link.lockups)} lockup latches passed compared 0s and 1s"
              + (f", {unseen} flops never compared" if unseen else ""))
        for pattern, flop, expected, got in wrong[:5]:
            print(f"  pattern {pattern}: {flop} captured {got}, reference {expected}")
        still = [flop for position, flop in enumerate(link.flops) if position not in moved]
        if still:
            print(f"  never took a new value: {', '.join(still[:5])}{', ...' if len(still) > 5 else ''}")
        totals["compared"] += compared
        totals["masked"] += masked
        totals["wrong"] += len(wrong)
        totals["changed"] += changed
        totals["moved"] += len(moved)
    print(f"scan capture {args.top}: {'FAIL' if failed else 'PASS'}, {len(links)} chains of {flops} flops "
          f"({totals['moved']} took a new value), {args.patterns} patterns, "
          f"{totals['compared']} bits compared ({totals['changed']} changed by the capture), "
          f"{totals['masked']} masked, {totals['wrong']} wrong, {exercised} of {crossings} lockup crossings "
          f"exercised, {len(srams)} SRAMs with {unknown_sram} unknown output bits at capture, "
          f"{netlist_seconds:.0f} s final and {reference_seconds:.0f} s synthesized")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
