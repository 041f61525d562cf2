#!/usr/bin/env python3
"""Small-signal capacitance of the kit's decap cells between VDD and VSS, from an
AC simulation of their transistor netlists at 1.2 V and the typical corner."""
import argparse
import os
import re
import subprocess
import sys
import tempfile

CELLS = ["sg13g2_decap_8", "sg13g2_decap_4"]
FREQUENCY = 1e6


def deck(pdk, cells):
    kit = os.path.join(pdk, "ihp-sg13g2")
    lines = [
        "* decap capacitance",
        f".lib {kit}/libs.tech/ngspice/models/cornerMOSlv.lib mos_tt",
        f".include {kit}/libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice",
    ]
    for index, cell in enumerate(cells):
        lines.append(f"V{index} supply{index} 0 dc 1.2 ac 1")
        lines.append(f"X{index} supply{index} 0 {cell}")
    lines.append(".control")
    lines.append(f"pre_osdi {kit}/libs.tech/ngspice/osdi/psp103.osdi")
    lines.append(f"ac lin 1 {FREQUENCY:g} {FREQUENCY:g}")
    for index, cell in enumerate(cells):
        lines.append(f"let c{index} = -imag(i(V{index})) / (2 * 3.141592653589793 * {FREQUENCY:g})")
        lines.append(f"print c{index}")
    lines.append(".endc")
    lines.append(".end")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pdk", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--simulator", default="ngspice")
    args = parser.parse_args()
    with tempfile.TemporaryDirectory() as work:
        path = os.path.join(work, "decap.sp")
        with open(path, "w") as handle:
            handle.write(deck(args.pdk, CELLS))
        result = subprocess.run([args.simulator, "-b", path], capture_output=True, text=True, timeout=300)
    values = {}
    for line in result.stdout.splitlines():
        match = re.match(r"^c(\d+) = ([-+0-9.eE]+)$", line.strip())
        if match:
            values[CELLS[int(match.group(1))]] = float(match.group(2))
    if result.returncode != 0 or len(values) != len(CELLS):
        print(result.stdout[-2000:] + result.stderr[-2000:])
        print("FAIL decap capacitance: the simulation gave no value for "
              + ", ".join(cell for cell in CELLS if cell not in values))
        return 1
    for cell in CELLS:
        print(f"{cell}: {values[cell] * 1e12:.4f} pF")
    print("PASS decap capacitance: " + " ".join(f"{cell} {values[cell] * 1e12:.4f}" for cell in CELLS))
    return 0


if __name__ == "__main__":
    sys.exit(main())
