#!/usr/bin/env python3
"""Judge the power intent of the training units over the testbench's runs.

Runs the simulation command given after '--' once for each run of the
testbench that design.json lists, with the monitor of tb/power_intent.sv
beside the bench, and reads each log. A run passes when the simulator exits
0, the bench's last verdict is BENCH PASS, the monitor printed exactly one
summary line, and the summary counts no gated clock edge and no read of a
training memory outside training. Over all runs, the runs that trained must
show edges of both gated clocks and reads inside their windows, so that a
monitor that watches a dead signal cannot pass.

Exit 0: pass. Exit 1: a miss (the kinds of miss are printed). Exit 2: a run
that could not be judged (no summary, an unreadable line, a crash).
"""

import argparse
import json
import os
import re
import subprocess
import sys

EXIT_PASS = 0
EXIT_FAIL = 1
EXIT_NO_RUN = 2

SUMMARY = re.compile(
    r"^POWER SUMMARY trainings (\d+) mac_edges_in (\d+) mac_edges_out (\d+) "
    r"seq_edges_in (\d+) seq_edges_out (\d+) reads_in (\d+) reads_out (\d+)$")
MISS = re.compile(r"^POWER MISS (.+) outside training at ([\d.]+) ns$")
FIELDS = ["trainings", "mac_edges_in", "mac_edges_out", "seq_edges_in", "seq_edges_out",
          "reads_in", "reads_out"]
OUTSIDE = {
    "mac_edges_out": "MAC array clock edges outside training",
    "seq_edges_out": "sequencer clock edges outside training",
    "reads_out": "reads of training memories outside training",
}
INSIDE = {
    "mac_edges_in": "MAC array clock edges inside training windows",
    "seq_edges_in": "sequencer clock edges inside training windows",
    "reads_in": "reads of training memories inside training windows",
}


def bench_runs(design):
    with open(design) as handle:
        config = json.load(handle)
    runs = config["bench"]["plusargs"]
    period = config["clocks"][0]["period_ns"]
    if not runs:
        raise SystemExit("no bench runs in " + design)
    return [(run.split(), period) for run in runs]


def run_name(plusargs):
    return ",".join(arg.lstrip("+") for arg in plusargs)


def judge_log(text):
    """Returns (summary dict or None, misses, bench verdict, problems)."""
    summary = None
    summaries = 0
    misses = []
    verdict = None
    problems = []
    for line in text.splitlines():
        if line.startswith("POWER SUMMARY"):
            summaries += 1
            match = SUMMARY.match(line)
            if not match:
                problems.append("unreadable summary line: " + line)
                continue
            summary = dict(zip(FIELDS, (int(value) for value in match.groups())))
        elif line.startswith("POWER MISS"):
            match = MISS.match(line)
            if not match:
                problems.append("unreadable miss line: " + line)
                continue
            misses.append(match.group(1))
        elif line.startswith("BENCH PASS"):
            verdict = "pass"
        elif line.startswith("BENCH FAIL"):
            verdict = "fail"
    if summaries != 1:
        problems.append(f"{summaries} summary lines, expected one")
        summary = None
    return summary, misses, verdict, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--log-dir", required=True)
    parser.add_argument("--only", help="comma-separated run names, for a short check")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("no simulation command after --")

    os.makedirs(args.log_dir, exist_ok=True)
    runs = bench_runs(args.design)
    if args.only:
        wanted = args.only.split(",")
        runs = [run for run in runs if run_name(run[0]) in wanted]
        if len(runs) != len(wanted):
            print("power intent: --only names a run that design.json does not list")
            return EXIT_NO_RUN

    status = EXIT_PASS
    totals = dict.fromkeys(FIELDS, 0)
    kinds = {}
    for plusargs, period in runs:
        name = run_name(plusargs)
        log = os.path.join(args.log_dir, name.replace("=", "_") + ".log")
        full = command + plusargs + [f"+period_ns={period}"]
        with open(log, "w") as handle:
            result = subprocess.run(full, stdout=handle, stderr=subprocess.STDOUT, check=False)
        with open(log, errors="replace") as handle:
            text = handle.read()
        summary, misses, verdict, problems = judge_log(text)
        for kind in misses:
            kinds[kind] = kinds.get(kind, 0) + 1
        if summary is None or problems:
            for problem in problems:
                print(f"power intent {name}: {problem}")
            print(f"power intent {name}: no result (simulator exit {result.returncode}, log {log})")
            status = EXIT_NO_RUN
            continue
        for field in FIELDS:
            totals[field] += summary[field]
        outside = {field: summary[field] for field in OUTSIDE if summary[field]}
        line = " ".join(f"{field} {summary[field]}" for field in FIELDS)
        if outside:
            print(f"power intent {name}: MISS {line}")
            status = max(status, EXIT_FAIL)
        elif result.returncode != 0 or verdict != "pass":
            print(f"power intent {name}: bench verdict {verdict}, simulator exit {result.returncode} "
                  f"(log {log})")
            status = max(status, EXIT_FAIL)
        else:
            print(f"power intent {name}: pass {line}")

    if totals["trainings"] == 0:
        print("power intent: no run trained, so the windows were never open")
        status = max(status, EXIT_FAIL)
    else:
        for field, text in INSIDE.items():
            if totals[field] == 0:
                print(f"power intent: no {text}: the monitor watches a signal that never moves")
                status = max(status, EXIT_FAIL)
    for field, text in OUTSIDE.items():
        if totals[field]:
            print(f"power intent: {totals[field]} {text}")
    for kind, count in sorted(kinds.items()):
        print(f"power intent: misses reported, kind '{kind}': {count}")
    print("power intent: " + {EXIT_PASS: "PASS", EXIT_FAIL: "FAIL", EXIT_NO_RUN: "NO RESULT"}[status])
    return status


if __name__ == "__main__":
    sys.exit(main())
