#!/usr/bin/env python3
"""Judge the four-state reset simulation of the tile."""

import argparse
import os
import re
import subprocess
import sys

EXIT_PASS = 0
EXIT_FAIL = 1
EXIT_NO_RUN = 2

MIN_CORE_SAMPLES = 300
MIN_APB_SAMPLES = 20

SUMMARY = r"core_samples (\d+) apb_samples (\d+) unknown (\d+) transfers (\d+) ([\d.]+)$"
LINE_PATTERNS = {
    "START": re.compile(r"seed (\d+)$"),
    "RELEASE": re.compile(r"([\d.]+)$"),
    "UNKNOWN": re.compile(r"(core|apb) (\w+) ([01xz]+) ([\d.]+)$"),
    "APB": re.compile(r"read ([0-9a-f]{4}) data ([0-9a-fA-FxzXZ]{8}) slverr ([01xzXZ]) ([\d.]+)$"),
    "APB_TIMEOUT": re.compile(r"([0-9a-f]{4}) ([\d.]+)$"),
    "END": re.compile(SUMMARY),
    "TIMEOUT": re.compile(SUMMARY),
}


class NoResult(Exception):
    pass


def run_simulation(command, log_path, timeout):
    try:
        os.makedirs(os.path.dirname(log_path) or ".", exist_ok=True)
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise NoResult(f"simulation did not finish within {timeout} s")
    except OSError as error:
        raise NoResult(f"simulation could not start: {error}")
    if result.returncode != 0:
        raise NoResult(f"simulation ended with exit status {result.returncode}, see {log_path}")


def read_records(log_path):
    records = []
    try:
        lines = open(log_path).read().splitlines()
    except OSError as error:
        raise NoResult(f"no simulation log: {error}")
    for number, line in enumerate(lines, 1):
        if not line.startswith("XCK "):
            continue
        words = line[4:].split(" ", 1)
        pattern = LINE_PATTERNS.get(words[0])
        match = pattern.match(words[1]) if pattern and len(words) == 2 else None
        if match is None:
            raise NoResult(f"line {number} not understood: {line}")
        records.append((words[0], match.groups()))
    return records


def judge(records):
    kinds = [kind for kind, _ in records]
    for needed in ("START", "RELEASE"):
        if needed not in kinds:
            raise NoResult(f"no {needed} line in the simulation log")
    if "END" not in kinds and "TIMEOUT" not in kinds:
        raise NoResult("the simulation log has no summary line")

    faults = []
    summary = None
    for kind, fields in records:
        if kind == "UNKNOWN":
            clock = "a core" if fields[0] == "core" else "an APB"
            faults.append(f"{fields[3]} ps: {fields[1]} is {fields[2]} at {clock} clock edge")
        elif kind == "APB_TIMEOUT":
            faults.append(f"{fields[1]} ps: APB read of {fields[0]} got no apb_pready")
        elif kind == "TIMEOUT":
            faults.append(f"{fields[4]} ps: the core clock gave too few edges before the time-out")
            summary = fields
        elif kind == "END":
            summary = fields
    core_samples, apb_samples, unknown, transfers = (int(value) for value in summary[:4])

    print(f"four-state reset check, seed {records[kinds.index('START')][1][0]}")
    print(f"{'core samples':16} {core_samples:8d}")
    print(f"{'APB samples':16} {apb_samples:8d}")
    print(f"{'APB reads':16} {transfers:8d}")
    print(f"{'unknown values':16} {unknown:8d}")
    if core_samples < MIN_CORE_SAMPLES:
        faults.append(f"{core_samples} core samples, {MIN_CORE_SAMPLES} needed")
    if apb_samples < MIN_APB_SAMPLES:
        faults.append(f"{apb_samples} APB samples, {MIN_APB_SAMPLES} needed")
    if unknown and not any(kind == "UNKNOWN" for kind in kinds):
        faults.append(f"testbench counted {unknown} unknown values but listed none")
    for line in faults[:20]:
        print(f"  {line}")
    if len(faults) > 20:
        print(f"  and {len(faults) - 20} more")
    print("FAIL" if faults else "PASS")
    return EXIT_FAIL if faults else EXIT_PASS


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True, help="simulation log, written when a command is given")
    parser.add_argument("--timeout", type=float, default=600.0, help="seconds for the simulation")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="simulation command after --")
    arguments = parser.parse_args()
    command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command

    try:
        if command:
            run_simulation(command, arguments.log, arguments.timeout)
        return judge(read_records(arguments.log))
    except NoResult as error:
        print(f"four-state reset check did not run: {error}")
        print("FAIL")
        return EXIT_NO_RUN


if __name__ == "__main__":
    sys.exit(main())
