#!/usr/bin/env python3
"""Judge the test_mode switch simulation of the APB clock mux."""

import argparse
import math
import os
import re
import subprocess
import sys

MAX_SWITCH_CYCLES = 6.0
PHASE_BINS = 8
TOLERANCE_PS = 0.001

EXIT_PASS = 0
EXIT_FAIL = 1
EXIT_NO_RUN = 2

LINE_PATTERNS = {
    "START": re.compile(r"seed (\d+) offset_p ([\d.]+) offset_s ([\d.]+) period_p ([\d.]+) period_s ([\d.]+)$"),
    "READY": re.compile(r"([\d.]+)$"),
    "EDGE": re.compile(r"([rfx]) ([ps?x]) ([\d.]+)$"),
    "LEG": re.compile(r"([ps]) ([01xz]) ([\d.]+)$"),
    "MODE": re.compile(r"(enter|leave) ([\d.]+)$"),
    "TIMEOUT": re.compile(r"([\d.]+)$"),
    "END": re.compile(r"enter (\d+) leave (\d+) ([\d.]+)$"),
}

DIRECTIONS = [
    ("enter", "pclk to scan_clk", "p", "s"),
    ("leave", "scan_clk to pclk", "s", "p"),
]

NAMES = {"p": "pclk", "s": "scan_clk"}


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
        if not line.startswith("TMS "):
            continue
        words = line[4:].split(" ", 1)
        kind = words[0]
        pattern = LINE_PATTERNS.get(kind)
        match = pattern.match(words[1]) if pattern and len(words) == 2 else None
        if match is None:
            raise NoResult(f"line {number} not understood: {line}")
        records.append((kind, match.groups()))
    return records


class Switch:
    def __init__(self, direction, start, target):
        self.direction = direction
        self.start = start
        self.target = target
        self.done = False
        self.faulty = False


class Judge:
    def __init__(self, offsets, periods):
        self.offsets = offsets
        self.periods = periods
        self.min_phase = min(periods.values()) / 2.0
        self.source = "p"
        self.switch = None
        self.last_edge = None
        self.legs = {"p": None, "s": None}
        self.legs_time = None
        self.overlap_start = None
        self.counts = {name: 0 for name, *_ in DIRECTIONS}
        self.faulty = {name: 0 for name, *_ in DIRECTIONS}
        self.worst = {name: 0.0 for name, *_ in DIRECTIONS}
        self.min_high = {name: math.inf for name, *_ in DIRECTIONS + [("steady",)]}
        self.min_low = dict(self.min_high)
        self.bins = {(name, clock): [0] * PHASE_BINS for name, *_ in DIRECTIONS for clock in "ps"}
        self.faults = []
        self.edges = 0

    def fault(self, time, text):
        self.faults.append(f"{time:.3f} ps: {text}")
        if self.switch is not None:
            self.switch.faulty = True

    # Legs are judged once every event of an instant is in, because two
    # legs that hand over at the same instant are not open together.
    def settle_legs(self, time):
        if self.legs_time is None or time == self.legs_time:
            return
        values = self.legs
        if "x" in values.values() or "z" in values.values():
            self.fault(self.legs_time, f"leg unknown: pclk leg {values['p']}, scan_clk leg {values['s']}")
        both = values["p"] == "1" and values["s"] == "1"
        if both and self.overlap_start is None:
            self.overlap_start = self.legs_time
            self.fault(self.legs_time, "pclk and scan_clk legs open together")
        elif not both:
            self.overlap_start = None
        self.legs_time = None

    def leg(self, name, value, time, ready):
        self.settle_legs(time)
        self.legs[name] = value
        if ready:
            self.legs_time = time

    def edge(self, direction, source, time):
        self.edges += 1
        if direction == "x":
            self.fault(time, "APB clock is unknown")
            self.last_edge = None
            return
        if source == "?":
            self.fault(time, f"glitch: {'rising' if direction == 'r' else 'falling'} edge not aligned with a source clock edge")
            self.last_edge = None
            return

        window = self.switch.direction if self.switch else "steady"
        if self.last_edge is not None:
            last_direction, last_source, last_time = self.last_edge
            phase = time - last_time
            if direction == "f" and last_direction == "r":
                self.min_high[window] = min(self.min_high[window], phase)
                if source != last_source:
                    self.fault(time, f"glitch: high phase starts on {NAMES[last_source]} and ends on {NAMES[source]}")
            elif direction == "r" and last_direction == "f":
                self.min_low[window] = min(self.min_low[window], phase)
            if phase < self.min_phase - TOLERANCE_PS:
                self.fault(time, f"{'high' if direction == 'f' else 'low'} phase of {phase:.3f} ps")
            # Outside a switch the APB clock follows its source edge for edge
            if self.switch is None and phase > self.periods[self.source] / 2.0 + TOLERANCE_PS:
                self.fault(time, f"APB clock stopped for {phase:.3f} ps while it runs on {NAMES[self.source]}")
        self.last_edge = (direction, source, time)

        if self.switch is None:
            if source != self.source:
                self.fault(time, f"edge from {NAMES[source]} while the APB clock runs on {NAMES[self.source]}")
            return

        if not self.switch.done:
            if source == self.switch.target and direction == "r":
                cycles = (time - self.switch.start) / self.periods[self.switch.target]
                name = self.switch.direction
                self.worst[name] = max(self.worst[name], cycles)
                self.source = self.switch.target
                self.switch.done = True
            elif source != self.source:
                self.fault(time, f"edge from {NAMES[source]} before its first rising edge at the output")
            return

        if source != self.switch.target:
            self.fault(time, f"edge from {NAMES[source]} after the switch to {NAMES[self.switch.target]}")
        if direction == "r":
            self.close_switch()

    def open_switch(self, direction, time):
        if self.switch is not None:
            self.fault(time, f"test_mode change at {time:.3f} ps before the previous switch is done")
            self.close_switch()
        target = "s" if direction == "enter" else "p"
        if self.source == target:
            self.fault(time, f"test_mode {direction} while the APB clock already runs on {NAMES[target]}")
        self.switch = Switch(direction, time, target)
        for clock in "ps":
            phase = ((time - self.offsets[clock]) % self.periods[clock]) / self.periods[clock]
            self.bins[(direction, clock)][int(phase * PHASE_BINS)] += 1

    def close_switch(self):
        self.counts[self.switch.direction] += 1
        self.faulty[self.switch.direction] += self.switch.faulty
        self.switch = None


def judge(records):
    kinds = [kind for kind, _ in records]
    for needed in ("START", "READY"):
        if needed not in kinds:
            raise NoResult(f"no {needed} line in the simulation log")
    if "END" not in kinds and "TIMEOUT" not in kinds:
        raise NoResult("no END line in the simulation log")

    start = dict(zip(("seed", "offset_p", "offset_s", "period_p", "period_s"), records[kinds.index("START")][1]))
    offsets = {"p": float(start["offset_p"]), "s": float(start["offset_s"])}
    periods = {"p": float(start["period_p"]), "s": float(start["period_s"])}
    state = Judge(offsets, periods)
    ready = False
    end_counts = None

    for kind, fields in records:
        if kind == "LEG":
            state.leg(fields[0], fields[1], float(fields[2]), ready)
            continue
        if kind == "READY":
            ready = True
            state.legs_time = float(fields[0])
            continue
        if not ready:
            continue
        time = float(fields[-1])
        state.settle_legs(time)

        if kind == "EDGE":
            state.edge(fields[0], fields[1], time)
        elif kind == "MODE":
            state.open_switch(fields[0], time)
        elif kind == "TIMEOUT":
            state.fault(time, "a switch was not done within the time-out of the testbench")
        elif kind == "END":
            end_counts = [int(value) for value in fields[:2]]
    state.settle_legs(math.inf)

    if state.edges == 0:
        raise NoResult("no APB clock edge after the start of measurement")
    if state.switch is not None and "TIMEOUT" not in kinds:
        state.fault(float(records[-1][1][-1]), f"{state.switch.direction} switch not finished at the end")
    if end_counts is not None:
        enter, leave = end_counts
        if state.counts["enter"] != enter or state.counts["leave"] != leave:
            state.fault(0.0, f"testbench counted enter {enter} leave {leave}, the log shows {state.counts}")
    return start, state


def report(start, state, min_switches):
    print(f"test_mode switch check, seed {start['seed']}, pclk {start['period_p']} ps, scan_clk {start['period_s']} ps")
    print(f"{'direction':20} {'switches':>8} {'faulty':>7} {'min high ps':>12} {'min low ps':>11} "
          f"{'worst cycles':>13} {'pclk bins':>10} {'scan bins':>10}")
    failed = list(state.faults)
    for name, label, old, new in DIRECTIONS:
        hits = {clock: sum(1 for count in state.bins[(name, clock)] if count) for clock in "ps"}
        print(f"{label:20} {state.counts[name]:8d} {state.faulty[name]:7d} {state.min_high[name]:12.3f} "
              f"{state.min_low[name]:11.3f} {state.worst[name]:13.3f} {hits['p']:>5d} of {PHASE_BINS} "
              f"{hits['s']:>5d} of {PHASE_BINS}")
        if state.counts[name] < min_switches:
            failed.append(f"{label}: {state.counts[name]} switches, {min_switches} needed")
        if state.worst[name] > MAX_SWITCH_CYCLES:
            failed.append(f"{label}: worst switch {state.worst[name]:.3f} cycles of {NAMES[new]}")
        for clock in "ps":
            if hits[clock] < PHASE_BINS:
                failed.append(f"{label}: {NAMES[clock]} phase covers {hits[clock]} of {PHASE_BINS} bins")
        if math.isinf(state.min_high[name]) or math.isinf(state.min_low[name]):
            failed.append(f"{label}: no phase measured")
    print(f"{'between switches':20} {'':8} {'':7} {state.min_high['steady']:12.3f} {state.min_low['steady']:11.3f}")
    print(f"shortest phase allowed {state.min_phase:.3f} ps")
    print(f"faults {len(state.faults)}")
    for line in failed[:20]:
        print(f"  {line}")
    if len(failed) > 20:
        print(f"  and {len(failed) - 20} more")
    print("FAIL" if failed else "PASS")
    return EXIT_FAIL if failed else EXIT_PASS


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--log", required=True, help="simulation log, written when a command is given")
    parser.add_argument("--timeout", type=float, default=300.0, help="seconds for the simulation")
    parser.add_argument("--min-switches", type=int, default=150)
    parser.add_argument("command", nargs=argparse.REMAINDER, help="simulation command after --")
    arguments = parser.parse_args()
    command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command

    try:
        if command:
            run_simulation(command, arguments.log, arguments.timeout)
        records = read_records(arguments.log)
        start, state = judge(records)
    except NoResult as error:
        print(f"test_mode switch check did not run: {error}")
        print("FAIL")
        return EXIT_NO_RUN
    return report(start, state, arguments.min_switches)


if __name__ == "__main__":
    sys.exit(main())
