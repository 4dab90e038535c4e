#!/usr/bin/env python3
"""Judge the clock switch simulation of the core clock mux."""

import argparse
import math
import os
import re
import subprocess
import sys

MIN_PHASE_PS = 357.0
MAX_SWITCH_CYCLES = 8.0
PHASE_BINS = 8
TOLERANCE_PS = 0.001

EXIT_PASS = 0
EXIT_FAIL = 1
EXIT_NO_RUN = 2

LINE_PATTERNS = {
    "START": re.compile(r"seed (\d+) offset_w ([\d.]+) offset_n ([\d.]+) period_w ([\d.]+) period_n ([\d.]+)$"),
    "READY": re.compile(r"([\d.]+)$"),
    "EDGE": re.compile(r"([rfx]) ([wn?x]) ([\d.]+)$"),
    "SELECT": re.compile(r"(w2n|n2w|x) ([\d.]+)$"),
    "RESET": re.compile(r"(fall|rise) ([\d.]+)$"),
    "TIMEOUT": re.compile(r"([\d.]+)$"),
    "RESETS_ON_W": re.compile(r"(\d+) ([\d.]+)$"),
    "END": re.compile(r"w2n (\d+) n2w (\d+) resets (\d+) ([\d.]+)$"),
}

DIRECTIONS = [
    ("w2n", "clk_w to clk_n"),
    ("n2w", "clk_n to clk_w"),
    ("reset", "clk_n to clk_w by reset"),
    ("aborted", "reset during a switch"),
]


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
        if not line.startswith("CSW "):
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
        self.done_time = None
        self.faulty = False


class Judge:
    def __init__(self, periods):
        self.periods = periods
        self.period_n = periods["n"]
        self.resets_on_w = 0
        self.source = "w"
        self.switch = None
        self.in_reset = False
        self.last_edge = None
        self.counts = {name: 0 for name, _ in DIRECTIONS}
        self.min_high = {name: math.inf for name, _ in DIRECTIONS + [("steady", "")]}
        self.min_low = dict(self.min_high)
        self.worst = {name: 0.0 for name, _ in DIRECTIONS}
        self.faulty = {name: 0 for name, _ in DIRECTIONS}
        self.phase_bins = {name: [0] * PHASE_BINS for name, _ in DIRECTIONS}
        self.faults = []
        self.edges = 0
        self.last_rise = None
        self.report_gap = periods["n"] + 3.0 * periods["w"]
        self.min_report_gap = math.inf

    def fault(self, time, text):
        self.faults.append(f"{time:.3f} ps: {text}")
        if self.switch is not None:
            self.switch.faulty = True

    def open_switch(self, direction, time, target):
        if self.switch is not None:
            self.fault(time, f"{direction} switch starts before the previous one is done")
        self.switch = Switch(direction, time, target)

    def edge(self, direction, source, time):
        self.edges += 1
        if direction == "x":
            self.fault(time, "core clock is unknown")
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
                    self.fault(time, f"glitch: high phase starts on clk_{last_source} and ends on clk_{source}")
            elif direction == "r" and last_direction == "f":
                self.min_low[window] = min(self.min_low[window], phase)
            if phase < MIN_PHASE_PS - TOLERANCE_PS:
                self.fault(time, f"{'high' if direction == 'f' else 'low'} phase of {phase:.3f} ps")
            # Outside a switch the core clock follows its source edge for edge
            if self.switch is None and phase > self.periods[self.source] / 2.0 + TOLERANCE_PS:
                self.fault(time, f"core clock stopped for {phase:.3f} ps while it runs on clk_{self.source}")
        self.last_edge = (direction, source, time)
        if direction == "r":
            self.check_report_gap(source, time)
            self.last_rise = (source, time)

        if self.switch is not None and self.switch.direction == "aborted":
            self.follow_aborted(direction, source, time)
            return

        if self.switch is None:
            if source != self.source:
                self.fault(time, f"edge from clk_{source} while the core runs on clk_{self.source}")
            return

        if self.switch.done_time is None:
            if source == self.switch.target and direction == "r":
                self.switch.done_time = time
                cycles = (time - self.switch.start) / self.period_n
                name = self.switch.direction
                self.worst[name] = max(self.worst[name], cycles)
                self.source = self.switch.target
            elif source != self.source:
                self.fault(time, f"edge from clk_{source} before its first rising edge at the output")
            return

        if source != self.switch.target:
            self.fault(time, f"edge from clk_{source} after the switch to clk_{self.switch.target}")
        if direction == "r":
            self.close_switch()

    # Under reset the clk_w leg opens on the clk_n leg's closed report, which
    # comes one clk_n cycle after the last clk_n pulse and then crosses two
    # synchronizer stages and the enable flop. A quicker return means the
    # report was sent while the clk_n leg still passed its last pulse.
    def check_report_gap(self, source, time):
        if source != "w" or self.last_rise is None or self.last_rise[0] != "n":
            return
        if self.switch is None or self.switch.direction not in ("reset", "aborted"):
            return
        if self.last_rise[1] < self.switch.start:
            return
        gap = time - self.last_rise[1]
        self.min_report_gap = min(self.min_report_gap, gap)
        if gap < self.report_gap - TOLERANCE_PS:
            self.fault(time, f"clk_w returned {gap:.3f} ps after the last clk_n rising edge under reset, "
                             f"{self.report_gap:.3f} ps needed for the closed report of the clk_n leg")

    # A reset that lands in a switch to clk_n may let clk_n run for a few
    # cycles before clk_w returns. Any order of whole phases is accepted
    # until the reset is released, and the switch is done at the first
    # clk_w rising edge after the last clk_n edge.
    def follow_aborted(self, direction, source, time):
        if source == "n":
            self.switch.done_time = None
        elif direction == "r" and self.switch.done_time is None:
            self.switch.done_time = time

    def close_aborted(self, time):
        if self.switch.done_time is None:
            self.fault(time, "reset released before clk_w returned to the output")
        else:
            cycles = (self.switch.done_time - self.switch.start) / self.period_n
            self.worst["aborted"] = max(self.worst["aborted"], cycles)
        self.source = "w"
        self.close_switch()

    def close_switch(self):
        self.counts[self.switch.direction] += 1
        self.faulty[self.switch.direction] += self.switch.faulty
        self.switch = None


def target_phase(time, offset, period):
    return ((time - offset) % period) / period


def judge(records):
    kinds = [kind for kind, _ in records]
    for needed in ("START", "READY"):
        if needed not in kinds:
            raise NoResult(f"no {needed} line in the simulation log")
    if "END" not in kinds and "TIMEOUT" not in kinds:
        raise NoResult("no END line in the simulation log")

    start = dict(zip(("seed", "offset_w", "offset_n", "period_w", "period_n"), records[kinds.index("START")][1]))
    offsets = {"w": float(start["offset_w"]), "n": float(start["offset_n"])}
    periods = {"w": float(start["period_w"]), "n": float(start["period_n"])}
    state = Judge(periods)
    resets_on_w_counted = None
    ready = False
    end_counts = None

    for kind, fields in records:
        if kind == "READY":
            ready = True
            continue
        if kind == "RESET":
            state.in_reset = fields[0] == "fall"
        if not ready:
            continue
        time = float(fields[-1])

        if kind == "RESET" and fields[0] == "rise" and state.switch is not None and state.switch.direction == "aborted":
            state.close_aborted(time)

        if kind == "EDGE":
            state.edge(fields[0], fields[1], time)
        elif kind == "SELECT":
            target = {"w2n": "n", "n2w": "w"}.get(fields[0])
            if target is None:
                state.fault(time, "select is unknown")
            elif state.in_reset or (state.switch is None and state.source == target):
                pass
            else:
                state.open_switch(fields[0], time, target)
                bins = state.phase_bins[fields[0]]
                bins[int(target_phase(time, offsets[target], periods[target]) * PHASE_BINS)] += 1
        elif kind == "RESET" and fields[0] == "fall":
            name = "reset"
            if state.switch is not None and state.switch.done_time is None:
                name = "aborted"
                state.switch = None
            elif state.switch is not None:
                state.close_switch()
            if state.source == "w" and name == "reset":
                state.resets_on_w += 1
            if state.source == "n" or name == "aborted":
                state.open_switch(name, time, "w")
                bins = state.phase_bins[name]
                bins[int(target_phase(time, offsets["w"], periods["w"]) * PHASE_BINS)] += 1
        elif kind == "TIMEOUT":
            state.fault(time, "a switch was not done within the time-out of the testbench")
        elif kind == "RESETS_ON_W":
            resets_on_w_counted = int(fields[0])
        elif kind == "END":
            end_counts = [int(value) for value in fields[:3]]

    if state.edges == 0:
        raise NoResult("no core clock edge after the start of measurement")
    if state.switch is not None and "TIMEOUT" not in kinds:
        state.fault(float(records[-1][1][-1]), f"{state.switch.direction} switch not finished at the end")
    # Resets of the last loop may land before, during or after a switch, so
    # only the counts that the testbench knows for certain are compared.
    if end_counts is not None:
        w2n, n2w, resets = end_counts
        counts = state.counts
        if counts["n2w"] != n2w or counts["w2n"] < w2n or counts["reset"] + counts["aborted"] > resets:
            state.fault(0.0, f"testbench counted w2n {w2n} n2w {n2w} resets {resets}, the log shows {counts}")
    if resets_on_w_counted is not None and state.resets_on_w < resets_on_w_counted:
        state.fault(0.0, f"testbench took {resets_on_w_counted} resets on clk_w, the log shows {state.resets_on_w}")
    return start, state


def report(start, state, min_switches, min_resets, min_aborted, min_resets_on_w):
    print(f"clock switch check, seed {start['seed']}, clk_w {start['period_w']} ps, clk_n {start['period_n']} ps")
    header = f"{'direction':26} {'switches':>8} {'faulty':>7} {'min high ps':>12} {'min low ps':>11} {'worst clk_n cycles':>19} {'phase bins hit':>15}"
    print(header)
    failed = list(state.faults)
    for name, label in DIRECTIONS + [("steady", "between switches")]:
        high = state.min_high[name]
        low = state.min_low[name]
        if name == "steady":
            print(f"{label:26} {'':>8} {'':>7} {high:12.3f} {low:11.3f}")
            continue
        bins = state.phase_bins[name]
        hit = sum(1 for count in bins if count)
        needed = {"w2n": min_switches, "n2w": min_switches, "reset": min_resets}.get(name, min_aborted)
        if needed == 0 and state.counts[name] == 0:
            continue
        if state.counts[name]:
            print(f"{label:26} {state.counts[name]:8d} {state.faulty[name]:7d} {high:12.3f} {low:11.3f} {state.worst[name]:19.3f} {hit:>10d} of {PHASE_BINS}")
        else:
            print(f"{label:26} {0:8d}")
        if state.counts[name] < needed:
            failed.append(f"{label}: {state.counts[name]} switches, {needed} needed")
        if state.worst[name] > MAX_SWITCH_CYCLES:
            failed.append(f"{label}: worst switch {state.worst[name]:.3f} clk_n cycles")
        if hit < PHASE_BINS:
            failed.append(f"{label}: target clock phase covers {hit} of {PHASE_BINS} bins")
        if math.isinf(high) or math.isinf(low):
            failed.append(f"{label}: no phase measured")
    print(f"{'resets taken on clk_w':26} {state.resets_on_w:8d}")
    if not math.isinf(state.min_report_gap):
        print(f"{'clk_n to clk_w under reset':26} shortest gap {state.min_report_gap:.3f} ps, "
              f"{state.report_gap:.3f} ps needed")
    if state.resets_on_w < min_resets_on_w:
        failed.append(f"resets taken on clk_w: {state.resets_on_w}, {min_resets_on_w} needed")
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
    parser.add_argument("--timeout", type=float, default=600.0, help="seconds for the simulation")
    parser.add_argument("--min-switches", type=int, default=201)
    parser.add_argument("--min-resets", type=int, default=50)
    parser.add_argument("--min-aborted", type=int, default=0)
    parser.add_argument("--min-resets-on-w", type=int, default=50)
    parser.add_argument("command", nargs=argparse.REMAINDER, help="simulation command after --")
    arguments = parser.parse_args()
    command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command

    try:
        if command:
            run_simulation(command, arguments.log, arguments.timeout)
        records = read_records(arguments.log)
        start, state = judge(records)
    except NoResult as error:
        print(f"clock switch check did not run: {error}")
        print("FAIL")
        return EXIT_NO_RUN
    return report(start, state, arguments.min_switches, arguments.min_resets, arguments.min_aborted,
                  arguments.min_resets_on_w)


if __name__ == "__main__":
    sys.exit(main())
