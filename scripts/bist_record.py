#!/usr/bin/env python3
"""Lines of the gate-level bist runs of both levels, grouped by what they show."""

import argparse
import json
import os
import re
import sys

import sim_result

RUNS = ["test=bist", "test=bist,seed=2"]
STARTS = ["seed1", "seed2", "seed3", "ones"]
# product: empty for the 24-port block, 8 for the 8-port variant
SLICE = "lpm_slice"
TOP = "kelpfish_lpm"
SLICE_RTL = "rtl/slice/lpm_slice.sv"

# fact, line pattern and its count in every run
BENCH_LINES = [
    ("march", r"bist: slice \d done after \d+ cycles", 3),
    ("march", r"bist: slice \d passed March C- in banks 0 to 3, BIST_RESULT 0x0{8}", 2),
    ("march", r"bist: slice \d row \d+ holds the final checkerboard in banks 0 to 3, \d+ probe results correct", 1),
    ("failing", r"bist: slice \d failed in injected bank \d and passed in the other three, BIST_RESULT 0x[0-9a-f]{8}",
     1),
    ("service", r"bist: slice \d (stale|fresh) at commit \d+ \(full reload [01]\) .*, SLICE_STATUS 0x[0-9a-f]{8}", 4),
    ("service", r"bist: slice \d served none of \d+ results in 1000 cycles while stale with its SLICE_CTRL bit set",
     1),
    ("service", r"bist: slice \d in service at commit \d+ \(full reload 1\), its SLICE_CTRL bit set since commit \d+, "
                r"SLICE_STATUS 0x[0-9a-f]{8}", 1),
    ("service", r"bist: slice \d alone served \d+ lookups after commit \d+ \(full reload 1\)", 2),
]
SRAM_LINES = [
    ("march", r"sram: slice \d ran March C- in banks 0 to 3 from cycle \d+ to \d+, done \d+ cycles after its start, "
              r"bist_fail [01]{4} as injected", 3),
    ("idle", r"sram: 16 macros and 4 slices watched", 1),
    ("idle", r"sram: slice \d: \d+ cycles judged, \d+ idle with no SRAM selected, \d+ reads each with a key in flight, "
             r"\d+ writes each due to a table write, \d+ table writes dropped during BIST, \d+ BIST operations in \d+ "
             r"runs, \d+ results, \d+ keys in flight at the end", 4),
    ("idle", r"sram: \d+ macro cycles checked, \d+ selects, each for a read or write on the port in use", 1),
]
FACTS = [
    ("netlist", "Netlist and RTL in each level"),
    ("march", "March C- passes on the good banks"),
    ("failing", "The injected bank is reported failing"),
    ("service", "The slice returns to service only after a full reload"),
    ("idle", "No SRAM is selected in an idle cycle"),
]

problems = []
notes = {fact: [] for fact, _ in FACTS}
# fact -> run label -> line -> starts that printed it
lines = {fact: {} for fact, _ in FACTS}


def read(path):
    if not os.path.exists(path):
        problems.append(f"{path} is missing")
        return None
    return open(path).read()


# The sign-off probes and the simulator print after the bench's verdict, so
# the last BENCH line counts. The exit status of a sign-off run is judged by
# its report, that of an own run by the status file beside its log.
def judge(text, path, status_file=False):
    verdicts = re.findall(r"^BENCH .*$", text, re.M)
    if len(verdicts) > 1:
        problems.append(f"{path} has {len(verdicts)} BENCH lines")
    found = sim_result.judge_log(path, "BENCH PASS") if status_file else sim_result.judge_messages(text, "BENCH PASS")
    problems.extend(f"{path}: {problem}" for problem in found)


def collect(label, start, text, path, patterns):
    for fact, pattern, count in patterns:
        matches = re.findall(rf"^({pattern})$", text, re.M)
        if len(matches) != count:
            problems.append(f"{path}: {len(matches)} lines match '{pattern}', expected {count}")
        for match in matches:
            line = match[0] if isinstance(match, tuple) else match
            lines[fact].setdefault(label, {}).setdefault(line, []).append(start)


# what flat.sv defines and whether the build reads the slice RTL
def netlist_files(level, final):
    flat = read(os.path.join(final, "flat.sv"))
    command = read(os.path.join(final, "build.log.cmd"))
    if flat is None or command is None:
        return None
    defined = re.findall(r"^module\s+([^\s(]+)", flat, re.M)
    instances = len(re.findall(rf"^{SLICE}\s", flat, re.M))
    rtl = re.search(rf"(^|\s)\S*{re.escape(SLICE_RTL)}(\s|$)", command) is not None
    if level == SLICE:
        if defined != [SLICE]:
            problems.append(f"{final}/flat.sv defines {defined}, not {SLICE} alone")
        notes["netlist"].append(f"{level}: flat.sv defines {SLICE} from the final netlist; the build also reads "
                                f"{SLICE_RTL}, and each netlist copy prints SIGNOFF netlist")
        return 4
    if defined != [TOP] or instances != 4 or not rtl:
        problems.append(f"{final}: flat.sv defines {defined} with {instances} {SLICE} instances, and the build "
                        f"{'reads' if rtl else 'does not read'} {SLICE_RTL}")
    notes["netlist"].append(f"{level}: flat.sv defines {TOP} alone with {instances} {SLICE} instances, "
                            f"which the build takes from {SLICE_RTL}, so the slices run as RTL with their assertions")
    return 1


def signoff_level(level, folder):
    final = os.path.join(folder, "gatesim", "final")
    report = read(os.path.join(folder, "report.json"))
    if report is not None:
        data = json.loads(report)
        if data.get("top") != level:
            problems.append(f"{folder} holds a run of {data.get('top')}, not {level}")
        items = {item["name"]: item for item in data.get("checks", {}).get("gatesim", {}).get("items", [])}
        for run in RUNS:
            item = items.get(f"final/{run}")
            if not item or item["status"] != "pass":
                problems.append(f"{folder}: gatesim final/{run} is {item['status'] if item else 'missing'}")
    netlists = netlist_files(level, final)
    for run in RUNS:
        label = f"{level} {run}"
        for start in STARTS:
            path = os.path.join(final, f"run.{run}.{start}.log")
            text = read(path)
            if text is None:
                continue
            judge(text, path)
            collect(label, start, text, path, BENCH_LINES)
            count = len(re.findall(r"^SIGNOFF netlist$", text, re.M))
            if netlists is not None and count != netlists:
                problems.append(f"{path}: SIGNOFF netlist {count} times, expected {netlists}")
            places = ", ".join(re.findall(r"^SIGNOFF place (\S+)\.signoff_place$", text, re.M))
            line = f"SIGNOFF netlist {'once' if count == 1 else f'{count} times'}, places {places}"
            lines["netlist"].setdefault(label, {}).setdefault(line, []).append(start)


def sram_level(folder):
    level = os.path.basename(os.path.normpath(folder))
    for run in RUNS:
        path = os.path.join(folder, f"run.{run}.log")
        text = read(path)
        if text is None:
            continue
        judge(text, path, status_file=True)
        collect(f"{level} {run}", "", text, path, SRAM_LINES)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice", required=True, help="sign-off output folder of the slice with its gatesim runs")
    parser.add_argument("--top", required=True, help="sign-off output folder of the top with its gatesim runs")
    parser.add_argument("--product", default="", choices=["", "8"], help="8 for the 8-port variant")
    parser.add_argument("--sram", action="append", default=[],
                        help="work folder of the own SRAM check; default: both levels under build/own-checks")
    args = parser.parse_args()
    global SLICE, TOP, SLICE_RTL
    SLICE, TOP = "lpm_slice" + args.product, "kelpfish_lpm" + args.product
    SLICE_RTL = f"rtl/slice/{SLICE}.sv"
    sram = args.sram or [f"build/own-checks{args.product}/sram.{SLICE}", f"build/own-checks{args.product}/sram.{TOP}"]

    signoff_level(SLICE, args.slice)
    signoff_level(TOP, args.top)
    for folder in sram:
        sram_level(folder)

    for fact, title in FACTS:
        print(f"{title}:")
        for note in notes[fact]:
            print(f"  {note}")
        for label, seen in lines[fact].items():
            print(f"  {label}:")
            for line, starts in seen.items():
                starts = [start for start in starts if start]
                print(f"    {line}" + (f"   [{' '.join(starts)}]" if starts else ""))
    for message in problems:
        print(f"FAIL bist record: {message}")
    if problems:
        return 1
    print(f"PASS bist record: {len(RUNS)} runs from {len(STARTS)} starts at each level, SRAM check in {len(sram)} "
          f"folders")
    return 0


if __name__ == "__main__":
    sys.exit(main())
