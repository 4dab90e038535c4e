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
MAX_ENTER_SCAN_CYCLES = 6.0
PHASE_BINS = 8
TOLERANCE_PS = 0.001

EXIT_PASS = 0
EXIT_FAIL = 1
EXIT_NO_RUN = 2

LINE_PATTERNS = {
    "START": re.compile(r"seed (\d+) offset_w ([\d.]+) offset_n ([\d.]+) period_w ([\d.]+) period_n ([\d.]+)$"),
    "READY": re.compile(r"([\d.]+)$"),
    "EDGE": re.compile(r"([rfx]) ([wns?x]) ([\d.]+)$"),
    "SELECT": re.compile(r"(w2n|n2w|x) ([\d.]+)$"),
    "RESET": re.compile(r"(fall|rise) ([\d.]+)$"),
    "TIMEOUT": re.compile(r"([\d.]+)$"),
    "RESETS_ON_W": re.compile(r"(\d+) ([\d.]+)$"),
    "END": re.compile(r"w2n (\d+) n2w (\d+) resets (\d+) ([\d.]+)$"),
    "SCAN_PERIOD": re.compile(r"([\d.]+)$"),
    "LEG": re.compile(r"([wns]) ([01xz]) ([\d.]+)$"),
    "SCAN_CLK": re.compile(r"([rf]) ([\d.]+)$"),
    "MODE": re.compile(r"(enter|leave) ([\d.]+)$"),
    "MODES": re.compile(r"enter (\d+) leave (\d+) ([\d.]+)$"),
}

DIRECTIONS = [
    ("w2n", "clk_w to clk_n"),
    ("n2w", "clk_n to clk_w"),
    ("reset", "clk_n to clk_w by reset"),
    ("aborted", "reset during a switch"),
    ("enter", "clk_w to scan_clk"),
    ("leave", "scan_clk to clk_w"),
]


def clock_name(source):
    return "scan_clk" if source == "s" else f"clk_{source}"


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
        self.origin = None
        self.first_scan_pulse = False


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
        self.legs = {"w": None, "n": None, "s": None}
        self.legs_time = None
        self.overlap = False
        self.scan = {"level": None, "rise": None, "fall": None}
        self.leave_time = None
        self.leaves_scan_high = 0
        self.min_scan_low_before = math.inf
        self.min_scan_low_after = math.inf
        self.mode_bins = {(name, clock): [0] * PHASE_BINS for name in ("enter", "leave") for clock in "wns"}
        self.scan_rises_since_leave = 0
        self.scan_leg_known_open = False
        self.unknown_scan_pulses = 0
        self.unknown_high = False
        self.stale_entries = {"w": 0, "n": 0}
        self.stale_enter_time = None
        self.min_stale_quiet = math.inf
        self.min_scan_handover = {"w": math.inf, "n": math.inf}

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
        unknown_pulse = False
        if direction == "x":
            if source != "s" or not self.scan_unknown_allowed():
                self.fault(time, "core clock is unknown")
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
        if self.switch is not None and self.switch.direction == "enter" and source == "s" and direction == "r" \
                and not self.switch.first_scan_pulse:
            self.switch.first_scan_pulse = True
            if self.last_edge is not None and self.last_edge[0] == "f":
                origin = self.switch.origin
                self.min_scan_handover[origin] = min(self.min_scan_handover[origin], time - self.last_edge[2])
        if self.last_edge is not None:
            last_direction, last_source, last_time = self.last_edge
            phase = time - last_time
            if direction == "f" and last_direction == "r":
                self.min_high[window] = min(self.min_high[window], phase)
                if source != last_source:
                    self.fault(time, f"glitch: high phase starts on {clock_name(last_source)} and ends on {clock_name(source)}")
            elif direction == "r" and last_direction == "f":
                self.min_low[window] = min(self.min_low[window], phase)
            if phase < MIN_PHASE_PS - TOLERANCE_PS:
                self.fault(time, f"{'high' if direction == 'f' else 'low'} phase of {phase:.3f} ps")
            # Outside a switch the core clock follows its source edge for edge
            if self.switch is None and phase > self.periods[self.source] / 2.0 + TOLERANCE_PS:
                self.fault(time, f"core clock stopped for {phase:.3f} ps while it runs on {clock_name(self.source)}")
        self.last_edge = (direction, source, time)
        if unknown_pulse or (self.unknown_high and source == "s" and direction == "f"):
            self.unknown_high = unknown_pulse
            return
        self.unknown_high = False
        if direction == "r":
            self.check_report_gap(source, time)
            self.last_rise = (source, time)

        if self.switch is not None and self.switch.direction == "aborted":
            self.follow_aborted(direction, source, time)
            return

        if self.switch is None:
            if source != self.source:
                self.fault(time, f"edge from {clock_name(source)} while the core runs on {clock_name(self.source)}")
            return

        if self.switch.done_time is None:
            if source == self.switch.target and direction == "r":
                self.switch.done_time = time
                cycles = (time - self.switch.start) / self.period_n
                name = self.switch.direction
                self.worst[name] = max(self.worst[name], cycles)
                self.source = self.switch.target
            elif source != self.source:
                self.fault(time, f"edge from {clock_name(source)} before its first rising edge at the output")
            return

        if source != self.switch.target:
            self.fault(time, f"edge from {clock_name(source)} after the switch to {clock_name(self.switch.target)}")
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

    # Legs are judged once every event of an instant is in, because two
    # legs that hand over at the same instant are not open together.
    def settle_legs(self, time):
        if self.legs_time is None or time == self.legs_time:
            return
        values = self.legs
        unknown = [name for name, value in values.items() if value in ("x", "z")]
        if unknown and not (unknown == ["s"] and values["s"] == "x" and self.scan_unknown_allowed()):
            legs = ", ".join(f"{clock_name(name)} leg {value}" for name, value in values.items())
            self.fault(self.legs_time, f"leg unknown: {legs}")
        open_legs = [name for name, value in values.items() if value in ("1", "x")]
        if len(open_legs) > 1 and not self.overlap:
            text = f"{' and '.join(clock_name(name) for name in open_legs)} legs open together"
            if unknown:
                text += f", {' and '.join(clock_name(name) for name in unknown)} leg unknown"
            self.fault(self.legs_time, text)
        self.overlap = len(open_legs) > 1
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
                and self.switch.done_time is None and not self.scan_leg_known_open)

    # scan_clk is followed from its own log, because it stops and restarts
    # around an exit from test mode.
    def scan_clk(self, direction, time):
        self.scan["level"] = direction
        if direction == "r":
            self.scan["rise"] = time
            self.scan_rises_since_leave += 1
            if self.stale_enter_time is not None:
                self.min_stale_quiet = min(self.min_stale_quiet, time - self.stale_enter_time)
                self.stale_enter_time = None
            if self.leave_time is not None:
                self.min_scan_low_after = min(self.min_scan_low_after, time - self.leave_time)
                self.leave_time = None
        else:
            self.scan["fall"] = time

    # An entry that follows fewer than three scan_clk rises since the last
    # exit or since power-up finds the scan leg's enable flop stale, so the
    # scan leg may open at the first scan_clk edge. A reset switch from
    # clk_n that has not yet brought back clk_w gives way to the entry.
    def mode(self, direction, time, offsets):
        if direction == "enter" and self.switch is not None and self.switch.direction == "reset" \
                and self.switch.done_time is None:
            self.switch = None
        self.open_switch(direction, time, "s" if direction == "enter" else "w")
        self.switch.origin = self.source
        if direction == "enter" and self.scan_rises_since_leave < 3:
            self.stale_entries[self.source] += 1
            self.stale_enter_time = time
        if direction == "leave":
            self.scan_rises_since_leave = 0
        for clock in "wn":
            self.mode_bins[(direction, clock)][int(target_phase(time, offsets[clock], self.periods[clock]) * PHASE_BINS)] += 1
        rise = self.scan["rise"]
        if rise is not None and time - rise < self.periods["s"]:
            self.mode_bins[(direction, "s")][int((time - rise) / self.periods["s"] * PHASE_BINS)] += 1
        if direction == "leave":
            if self.scan["level"] == "r":
                self.leaves_scan_high += 1
            elif self.scan["fall"] is not None:
                self.min_scan_low_before = min(self.min_scan_low_before, time - self.scan["fall"])
                self.leave_time = time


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
    for kind, fields in records:
        if kind == "SCAN_PERIOD":
            periods["s"] = float(fields[0])
    state = Judge(periods)
    resets_on_w_counted = None
    ready = False
    end_counts = None
    mode_counts = None

    for kind, fields in records:
        if kind == "LEG":
            state.leg(fields[0], fields[1], float(fields[2]), ready)
            continue
        if kind == "SCAN_CLK":
            state.scan_clk(fields[0], float(fields[1]))
            continue
        if kind == "READY":
            ready = True
            state.legs_time = float(fields[0])
            continue
        if kind == "RESET":
            state.in_reset = fields[0] == "fall"
        if not ready:
            continue
        time = float(fields[-1])
        state.settle_legs(time)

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
        elif kind == "MODE":
            if "s" not in periods or "LEG" not in kinds or "SCAN_CLK" not in kinds:
                raise NoResult("test_mode changes, but the log gives no scan_clk period, legs or scan_clk edges")
            state.mode(fields[0], time, offsets)
        elif kind == "MODES":
            mode_counts = [int(value) for value in fields[:2]]
    state.settle_legs(math.inf)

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
    if mode_counts is not None and mode_counts != [state.counts["enter"], state.counts["leave"]]:
        state.fault(0.0, f"testbench counted enter {mode_counts[0]} leave {mode_counts[1]}, "
                         f"the log shows enter {state.counts['enter']} leave {state.counts['leave']}")
    if resets_on_w_counted is not None and state.resets_on_w < resets_on_w_counted:
        state.fault(0.0, f"testbench took {resets_on_w_counted} resets on clk_w, the log shows {state.resets_on_w}")
    return start, state


def report(start, state, min_switches, min_resets, min_aborted, min_resets_on_w, min_exits, min_stale_entries):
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
        if name in ("enter", "leave"):
            bins = state.mode_bins[(name, "s" if name == "enter" else "w")]
        hit = sum(1 for count in bins if count)
        needed = {"w2n": min_switches, "n2w": min_switches, "reset": min_resets,
                  "enter": min_exits, "leave": min_exits}.get(name, min_aborted)
        if needed == 0 and state.counts[name] == 0:
            continue
        limit = MAX_SWITCH_CYCLES
        if name == "enter":
            limit = MAX_ENTER_SCAN_CYCLES * state.periods["s"] / state.period_n
        if state.counts[name]:
            print(f"{label:26} {state.counts[name]:8d} {state.faulty[name]:7d} {high:12.3f} {low:11.3f} {state.worst[name]:19.3f} {hit:>10d} of {PHASE_BINS}")
        else:
            print(f"{label:26} {0:8d}")
        if state.counts[name] < needed:
            failed.append(f"{label}: {state.counts[name]} switches, {needed} needed")
        if state.worst[name] > limit:
            failed.append(f"{label}: worst switch {state.worst[name]:.3f} clk_n cycles, {limit:.3f} allowed")
        if hit < PHASE_BINS:
            failed.append(f"{label}: target clock phase covers {hit} of {PHASE_BINS} bins")
        if math.isinf(high) or math.isinf(low):
            failed.append(f"{label}: no phase measured")
    print(f"{'resets taken on clk_w':26} {state.resets_on_w:8d}")
    if not math.isinf(state.min_report_gap):
        print(f"{'clk_n to clk_w under reset':26} shortest gap {state.min_report_gap:.3f} ps, "
              f"{state.report_gap:.3f} ps needed")
    if state.counts["enter"] or state.counts["leave"] or min_exits:
        for name in ("enter", "leave"):
            hits = {clock: sum(1 for count in state.mode_bins[(name, clock)] if count) for clock in "wns"}
            print(f"{'test_mode ' + name:26} phase bins hit clk_w {hits['w']} of {PHASE_BINS}, "
                  f"clk_n {hits['n']} of {PHASE_BINS}, scan_clk {hits['s']} of {PHASE_BINS}")
            for clock in "wn":
                if hits[clock] < PHASE_BINS:
                    failed.append(f"test_mode {name}: {clock_name(clock)} phase covers {hits[clock]} of {PHASE_BINS} bins")
        lows = [f"{low:.3f} ps" if not math.isinf(low) else "-"
                for low in (state.min_scan_low_before, state.min_scan_low_after)]
        print(f"{'test_mode leave':26} scan_clk high {state.leaves_scan_high} times, "
              f"low for at least {lows[0]} before and {lows[1]} after")
        stale = state.stale_entries
        quiet = f"{state.min_stale_quiet:.3f} ps" if not math.isinf(state.min_stale_quiet) else "-"
        handover = {origin: f"{low:.3f} ps" if not math.isinf(low) else "-"
                    for origin, low in state.min_scan_handover.items()}
        print(f"{'test_mode enter':26} scan_clk held low since the last exit or power-up {stale['w'] + stale['n']} times "
              f"({stale['n']} on clk_n), first rise at least {quiet} after test_mode")
        print(f"{'test_mode enter':26} shortest low phase before the first scan_clk pulse "
              f"{handover['w']} from clk_w, {handover['n']} from clk_n")
        print(f"{'test_mode enter':26} scan leg unknown for {state.unknown_scan_pulses} pulses after power-up")
    if state.stale_entries["w"] + state.stale_entries["n"] < min_stale_entries:
        failed.append(f"test_mode enter: scan_clk held low before {state.stale_entries['w'] + state.stale_entries['n']} "
                      f"entries, {min_stale_entries} needed")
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
    parser.add_argument("--min-exits", type=int, default=0)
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
        print(f"clock switch check did not run: {error}")
        print("FAIL")
        return EXIT_NO_RUN
    return report(start, state, arguments.min_switches, arguments.min_resets, arguments.min_aborted,
                  arguments.min_resets_on_w, arguments.min_exits, arguments.min_stale_entries)


if __name__ == "__main__":
    sys.exit(main())
