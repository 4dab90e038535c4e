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

# scan_clk stays low for one pclk cycle after test_mode rises on a stale
# scan leg, and test_mode falls only with two clk_w cycles of a scan_clk
# low phase left
ENTRY_QUIET_PS = 10000.0
EXIT_LOW_PS = 1430.0
STALE_RISES = 3

EXIT_PASS = 0
EXIT_FAIL = 1
EXIT_NO_RUN = 2

LINE_PATTERNS = {
    "START": re.compile(r"seed (\d+) offset_p ([\d.]+) offset_s ([\d.]+) period_p ([\d.]+) period_s ([\d.]+)$"),
    "READY": re.compile(r"([\d.]+)$"),
    "EDGE": re.compile(r"([rfx]) ([ps?x]) ([\d.]+)$"),
    "SCAN": re.compile(r"([rf]) ([\d.]+)$"),
    "LEG": re.compile(r"([ps]) ([01xz]) ([\d.]+)$"),
    "MODE": re.compile(r"(enter|leave) ([\d.]+)$"),
    "TIMEOUT": re.compile(r"([\d.]+)$"),
    "END": re.compile(r"enter (\d+) leave (\d+) stale (\d+) ([\d.]+)$"),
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
        self.stale = False
        self.first_scan_pulse = False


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
        self.scan = {"level": None, "rise": None, "fall": None}
        self.scan_rises_since_leave = 0
        self.scan_leg_known_open = False
        self.unknown_scan_pulses = 0
        self.unknown_high = False
        self.stale_entries = 0
        self.stale_enter_time = None
        self.margins = []
        self.min_stale_low = math.inf
        self.leave_time = None
        self.min_exit_low = math.inf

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
        unknown = [name for name, value in values.items() if value in ("x", "z")]
        if unknown and not (unknown == ["s"] and values["s"] == "x" and self.scan_unknown_allowed()):
            self.fault(self.legs_time, f"leg unknown: pclk leg {values['p']}, scan_clk leg {values['s']}")
        both = values["p"] in ("1", "x") and values["s"] in ("1", "x")
        if both and self.overlap_start is None:
            self.overlap_start = self.legs_time
            text = "pclk and scan_clk legs open together"
            if unknown:
                text += f", {' and '.join(NAMES[name] for name in unknown)} leg unknown"
            self.fault(self.legs_time, text)
        elif not both:
            self.overlap_start = None
        self.legs_time = None

    def leg(self, name, value, time, ready):
        self.settle_legs(time)
        self.legs[name] = value
        if name == "s" and value == "1":
            self.scan_leg_known_open = True
        if ready:
            self.legs_time = time

    # The scan leg's enable flop powers up unknown and has no reset. Until
    # the scan leg has once passed a known pulse, an unknown scan leg in an
    # entry is taken as a pulse that may or may not pass, so it counts as
    # open for the overlap check and as a pulse for the phase checks.
    def scan_unknown_allowed(self):
        return (self.switch is not None and self.switch.direction == "enter"
                and not self.switch.done and not self.scan_leg_known_open)

    # scan_clk is followed from its own log, because it stops between an
    # exit and the next entry.
    def scan_clk(self, direction, time):
        self.scan["level"] = direction
        if direction == "f":
            self.scan["fall"] = time
            return
        self.scan["rise"] = time
        self.scan_rises_since_leave += 1
        if self.stale_enter_time is not None:
            self.margins.append(time - self.stale_enter_time)
            self.stale_enter_time = None
        if self.leave_time is not None:
            low = time - self.leave_time
            self.min_exit_low = min(self.min_exit_low, low)
            if low < EXIT_LOW_PS - TOLERANCE_PS:
                self.fault(time, f"scan_clk rose {low:.3f} ps after test_mode fell, {EXIT_LOW_PS:.3f} ps needed")
            self.leave_time = None

    def edge(self, direction, source, time):
        self.edges += 1
        unknown_pulse = False
        if direction == "x":
            if source != "s" or not self.scan_unknown_allowed():
                self.fault(time, "APB clock is unknown")
                self.last_edge = None
                return
            self.unknown_scan_pulses += 1
            direction = "r"
            unknown_pulse = True
        if source == "?":
            self.fault(time, f"glitch: {'rising' if direction == 'r' else 'falling'} edge not aligned with a source clock edge")
            self.last_edge = None
            return

        window = self.switch.direction if self.switch else "steady"
        if self.switch is not None and self.switch.stale and source == "s" and direction == "r" \
                and not self.switch.first_scan_pulse:
            self.switch.first_scan_pulse = True
            if self.last_edge is not None and self.last_edge[0] == "f":
                self.min_stale_low = min(self.min_stale_low, time - self.last_edge[2])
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
        if unknown_pulse or (self.unknown_high and source == "s" and direction == "f"):
            self.unknown_high = unknown_pulse
            return
        self.unknown_high = False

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
        phase = ((time - self.offsets["p"]) % self.periods["p"]) / self.periods["p"]
        self.bins[(direction, "p")][int(phase * PHASE_BINS)] += 1
        if direction == "enter":
            self.open_entry(time)
        else:
            self.open_exit(time)

    # An entry that follows fewer than three scan_clk rises since the last
    # exit or since power-up finds the scan leg's enable flop stale. Only
    # entries with scan_clk running count for the scan_clk phase bins.
    def open_entry(self, time):
        if self.scan_rises_since_leave < STALE_RISES:
            self.switch.stale = True
            self.stale_entries += 1
            self.stale_enter_time = time
            return
        rise = self.scan["rise"]
        if rise is not None and time - rise < self.periods["s"]:
            self.bins[("enter", "s")][int((time - rise) / self.periods["s"] * PHASE_BINS)] += 1

    # The scan_clk phase bins of an exit span the part of the low phase in
    # which test_mode may fall.
    def open_exit(self, time):
        self.scan_rises_since_leave = 0
        fall = self.scan["fall"]
        if self.scan["level"] != "f" or fall is None:
            self.fault(time, "test_mode fell in a high phase of scan_clk")
            return
        window = self.periods["s"] / 2.0 - EXIT_LOW_PS
        phase = (time - fall) / window
        if phase <= 1.0:
            self.bins[("leave", "s")][min(int(phase * PHASE_BINS), PHASE_BINS - 1)] += 1
        self.leave_time = time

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
        if kind == "SCAN":
            state.settle_legs(float(fields[1]))
            state.scan_clk(fields[0], float(fields[1]))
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
            end_counts = [int(value) for value in fields[:3]]
    state.settle_legs(math.inf)

    if state.edges == 0:
        raise NoResult("no APB clock edge after the start of measurement")
    if state.switch is not None and "TIMEOUT" not in kinds:
        state.fault(float(records[-1][1][-1]), f"{state.switch.direction} switch not finished at the end")
    if end_counts is not None:
        enter, leave, stale = end_counts
        if state.counts["enter"] != enter or state.counts["leave"] != leave or state.stale_entries != stale:
            state.fault(0.0, f"testbench counted enter {enter} leave {leave} stale {stale}, the log shows "
                             f"{state.counts} stale {state.stale_entries}")
    return start, state


def report(start, state, min_switches, min_stale_entries):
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
    early = sum(1 for margin in state.margins if margin < ENTRY_QUIET_PS - TOLERANCE_PS)
    margins = f"{min(state.margins):.3f} to {max(state.margins):.3f} ps" if state.margins else "-"
    stale_low = f"{state.min_stale_low:.3f} ps" if not math.isinf(state.min_stale_low) else "-"
    exit_low = f"{state.min_exit_low:.3f} ps" if not math.isinf(state.min_exit_low) else "-"
    print(f"stale entries {state.stale_entries}, first scan_clk rise {margins} after test_mode "
          f"({early} within {ENTRY_QUIET_PS:.3f} ps), shortest low phase before the first scan_clk pulse {stale_low}")
    print(f"scan leg unknown for {state.unknown_scan_pulses} pulses after power-up")
    print(f"scan_clk low for at least {exit_low} after test_mode fell, {EXIT_LOW_PS:.3f} ps needed")
    if state.stale_entries < min_stale_entries:
        failed.append(f"{state.stale_entries} stale entries, {min_stale_entries} needed")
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
    parser.add_argument("--min-stale-entries", type=int, default=0)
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
    return report(start, state, arguments.min_switches, arguments.min_stale_entries)


if __name__ == "__main__":
    sys.exit(main())
