#!/usr/bin/env python3
"""Verdict of a simulation from its exit status and its log."""

import argparse
import os
import re
import subprocess
import sys
import threading

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MESSAGES = os.path.join(ROOT, "tools", "sim_messages.txt")
LOG_LIMIT = 32 << 20
# the benches' own error lines, "ERROR <time> ..."
BENCH_ERROR = re.compile(r"^ERROR \d+ ")


def read_messages(path=MESSAGES):
    messages = []
    for line in open(path):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        kind, _, pattern = text.partition(" ")
        messages.append((kind, re.compile(pattern.strip())))
    if not messages:
        raise ValueError(f"{path} lists no message")
    return messages


def run(command, log_path, timeout=None, **options):
    """Exit status of a simulation logged to log_path, None after a time-out.

    The status is also written beside the log. Output past LOG_LIMIT bytes is
    dropped, and the status file notes the cut, which fails the run.
    """
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, **options)
    stopped = threading.Event()

    def stop():
        stopped.set()
        process.kill()

    timer = threading.Timer(timeout, stop) if timeout else None
    if timer:
        timer.start()
    written = 0
    dropped = 0
    with open(log_path, "wb") as log:
        for block in iter(lambda: process.stdout.read(1 << 16), b""):
            room = max(0, LOG_LIMIT - written)
            log.write(block[:room])
            written += min(room, len(block))
            dropped += len(block) - min(room, len(block))
    status = process.wait()
    if timer:
        timer.cancel()
    if stopped.is_set():
        status = None
    with open(log_path + ".status", "w") as out:
        out.write(f"{'timeout' if status is None else status}\n")
        if dropped:
            out.write(f"cut {written} {dropped}\n")
    return status


def judge_messages(text, verdict=None):
    """Problems that a log shows, for a run whose exit status is judged elsewhere."""
    try:
        messages = read_messages()
    except (OSError, ValueError) as problem:
        return [f"the simulator's messages cannot be read: {problem}"]
    found = {}
    verdicts = []
    word = verdict.split()[0] if verdict else None
    for line in text.splitlines():
        for kind, pattern in messages:
            if pattern.search(line):
                found.setdefault(kind, []).append(line.strip())
                break
        else:
            if BENCH_ERROR.match(line):
                found.setdefault("bench error", []).append(line.strip())
        if word and line.split()[:1] == [word]:
            verdicts.append(line.strip())
    problems = [f"{len(lines)} {kind} line{'s' if len(lines) > 1 else ''}, first: {lines[0][:200]}"
                for kind, lines in found.items()]
    if verdict:
        if not verdicts or verdicts[-1] != verdict:
            problems.append(f"the run ended with {verdicts[-1] if verdicts else f'no {word} line'}, not {verdict}")
        elif any(line.startswith(f"{word} FAIL") for line in verdicts):
            problems.append(f"the run printed {word} FAIL before {verdict}")
    return problems


def judge(text, status, verdict=None):
    """Problems of a run with its exit status, None for a time-out."""
    problems = []
    if status is None:
        problems.append("the simulation was stopped at its time limit")
    elif status != 0:
        problems.append(f"the simulator exited with status {status}")
    return problems + judge_messages(text, verdict)


def judge_log(log_path, verdict=None):
    """Problems of a run that run() logged, with the status beside its log."""
    if not os.path.exists(log_path):
        return [f"{log_path} is missing"]
    text = open(log_path, errors="replace").read()
    try:
        lines = open(log_path + ".status").read().split("\n")
    except OSError:
        return [f"{log_path} has no exit status beside it"] + judge_messages(text, verdict)
    problems = []
    if lines[0] == "timeout":
        status = None
    elif re.fullmatch(r"-?\d+", lines[0]):
        status = int(lines[0])
    else:
        return [f"{log_path}.status cannot be read"] + judge_messages(text, verdict)
    cut = [line for line in lines[1:] if line.startswith("cut ")]
    if cut:
        problems.append(f"the log was cut after {cut[0].split()[1]} bytes")
    return problems + judge(text, status, verdict)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True)
    parser.add_argument("--name", help="name of the run in the verdict; default: the log")
    parser.add_argument("--verdict", help="the last line of its kind that a passing run prints, such as 'BENCH PASS'")
    parser.add_argument("--timeout", type=float, help="seconds before the run is stopped")
    parser.add_argument("command", nargs=argparse.REMAINDER,
                        help="-- and the simulation to run; without it the log of an earlier run is judged")
    args = parser.parse_args()

    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if command:
        os.makedirs(os.path.dirname(os.path.abspath(args.log)), exist_ok=True)
        try:
            run(command, args.log, args.timeout)
        except OSError as problem:
            print(f"FAIL sim {args.name or args.log}: {problem}")
            return 1
    problems = judge_log(args.log, args.verdict)
    name = args.name or args.log
    if problems:
        print(f"FAIL sim {name}: " + "; ".join(problems))
        return 1
    print(f"PASS sim {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
