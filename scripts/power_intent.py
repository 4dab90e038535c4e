#!/usr/bin/env python3
"""Judge the clock gate and memory read monitor over the testbench's runs."""

import argparse
import json
import os
import re
import subprocess
import sys

# A run without one readable summary line is no result, never a pass
EXIT_PASS = 0
EXIT_FAIL = 1
EXIT_NO_RUN = 2

SUMMARY = re.compile(r"^POWER SUMMARY trainings (\d+)((?: \w+_(?:edges|reads)_(?:in|out) \d+)+)$")
MISS = re.compile(r"^POWER MISS (.+?) (?:outside its window|missing) at ([\d.]+) ns$")

# Summary fields
CLOCKS = ["mac", "seq", "gram", "capture", "basis"]
GROUPS = ["cap", "obs", "basis", "gram", "ref", "weight", "gain"]
FIELDS = (["trainings"]
          + [f"{name}_edges_{side}" for name in CLOCKS for side in ("in", "out")]
          + [f"{name}_reads_{side}" for name in GROUPS for side in ("in", "out")]
          + ["scan_edges_in", "scan_edges_out"])
OUTSIDE = [field for field in FIELDS if field.endswith("_out")]
INSIDE = [field for field in FIELDS if field.endswith("_in")]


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
            words = match.group(2).split()
            summary = {"trainings": int(match.group(1))}
            summary.update((words[k], int(words[k + 1])) for k in range(0, len(words), 2))
            if sorted(summary) != sorted(FIELDS):
                problems.append("summary line without the expected fields: " + line)
                summary = None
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
        line = " ".join(f"{field} {summary[field]}" for field in FIELDS if summary[field])
        if outside:
            print(f"power intent {name}: MISS {line}")
            status = max(status, EXIT_FAIL)
        elif result.returncode != 0 or verdict != "pass":
            print(f"power intent {name}: bench verdict {verdict}, simulator exit {result.returncode} "
                  f"(log {log})")
            status = max(status, EXIT_FAIL)
        else:
            print(f"power intent {name}: pass {line}")

    if status == EXIT_NO_RUN:
        pass
    elif totals["trainings"] == 0:
        print("power intent: no run trained, so the training window was never open")
        status = max(status, EXIT_FAIL)
    elif not args.only:
        # A subset of the runs need not reach every window
        for field in INSIDE:
            if totals[field] == 0:
                print(f"power intent: {field} is 0 over all runs: the monitor watches a signal "
                      "that never moves")
                status = max(status, EXIT_FAIL)
    for field in OUTSIDE:
        if totals[field]:
            print(f"power intent: {field} {totals[field]} over all runs")
    for kind, count in sorted(kinds.items()):
        print(f"power intent: misses reported, kind '{kind}': {count}")
    print("power intent: " + {EXIT_PASS: "PASS", EXIT_FAIL: "FAIL", EXIT_NO_RUN: "NO RESULT"}[status])
    return status


if __name__ == "__main__":
    sys.exit(main())
