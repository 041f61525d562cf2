#!/usr/bin/env python3
"""Copy of a netlist in which the cell that drives one net of a module has that output cut and the net tied to a constant."""

import argparse
import os
import re
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
MODELS = [
    os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
    os.path.join(KIT, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_512x64_c2_bm_bist.v"),
]
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][\w$]*)(.*?)^\s*endmodule", re.M | re.S)
OUTPUT = re.compile(r"^\s*output\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([^;]+);", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)


def output_pins():
    pins = {}
    for path in MODELS:
        for name, body in MODULE.findall(open(path).read()):
            pins[name] = {pin.strip() for group in OUTPUT.findall(body) for pin in group.split(",")}
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--module", required=True)
    parser.add_argument("--net", required=True, help="such as res_result[0]")
    parser.add_argument("--value", choices=["0", "1"], default="0")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    module = next((found for found in MODULE.finditer(text) if found.group(1) == args.module), None)
    if not module:
        print(f"FAIL tie: {args.netlist} defines no module {args.module}")
        return 1
    pins = output_pins()
    connection = re.compile(r"\.(\w+)\(\s*" + re.escape(args.net) + r"\s*\)")
    drivers = []
    for cell in INSTANCE.finditer(module.group(2)):
        for pin in connection.finditer(cell.group(3)):
            if pin.group(1) in pins.get(cell.group(1), ()):
                drivers.append((cell, pin))
    if len(drivers) != 1:
        print(f"FAIL tie: {len(drivers)} cell outputs drive {args.net} in {args.module}, not one")
        return 1

    cell, pin = drivers[0]
    offset = module.start(2)
    start = offset + cell.start(3) + pin.start()
    end = offset + cell.start(3) + pin.end()
    body_end = module.end()
    endmodule = text.rindex("endmodule", 0, body_end)
    tied = (text[:start] + f".{pin.group(1)}()" + text[end:endmodule]
            + f"assign {args.net} = 1'b{args.value};\n" + text[endmodule:])
    with open(args.output, "w") as out:
        out.write(tied)
    print(f"tie: {cell.group(1)} {cell.group(2).strip()} pin {pin.group(1)} no longer drives {args.net}, "
          f"which is tied to {args.value}, in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
