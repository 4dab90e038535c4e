#!/usr/bin/env python3
"""Judge the timed clock switch simulation of the laid-out core clock mux."""

import argparse
import bisect
import json
import math
import os
import re
import subprocess
import sys

MIN_PHASE_PS = 357.0
MAX_SWITCH_CYCLES = 8.0
PHASE_BINS = 8
TOLERANCE_PS = 0.001
DELAY_TOLERANCE_PS = 0.5
SHORTENED_PS = 1.0

EXIT_PASS = 0
EXIT_FAIL = 1
EXIT_NO_RUN = 2

LINE_PATTERNS = {
    "START": re.compile(r"seed (\d+) offset_w ([\d.]+) offset_n ([\d.]+) period_w ([\d.]+) period_n ([\d.]+)$"),
    "READY": re.compile(r"([\d.]+)$"),
    "SOURCE": re.compile(r"([wn]) ([rf]) ([\d.]+)$"),
    "LEG": re.compile(r"([wn]) ([rfx]) ([\d.]+)$"),
    "EDGE": re.compile(r"(core|leaf) ([rfx]) ([\d.]+)$"),
    "SELECT": re.compile(r"(w2n|n2w|x) ([\d.]+)$"),
    "RESET": re.compile(r"(fall|rise) ([\d.]+)$"),
    "TIMEOUT": re.compile(r"([\d.]+)$"),
    "END": re.compile(r"w2n (\d+) n2w (\d+) resets (\d+) ([\d.]+)$"),
}

KINDS = [
    ("w2n", "clk_w to clk_n"),
    ("n2w", "clk_n to clk_w"),
    ("reset", "clk_n to clk_w by reset"),
    ("aborted", "reset inside a switch"),
]
NODES = [("core", "mux output"), ("leaf", "leaf clock pin")]
LEVELS = [("r", "high"), ("f", "low")]


class NoResult(Exception):
    pass


def run_simulation(command, log_path, timeout):
    try:
        os.makedirs(os.path.dirname(log_path) or ".", exist_ok=True)
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise NoResult(f"simulation did not finish within {timeout:.0f} s")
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
        if not line.startswith("CST "):
            continue
        words = line[4:].split(" ", 1)
        pattern = LINE_PATTERNS.get(words[0])
        match = pattern.match(words[1]) if pattern and len(words) == 2 else None
        if match is None:
            raise NoResult(f"line {number} of {log_path} not understood: {line}")
        records.append((words[0], match.groups()))
    return records


class Switch:
    def __init__(self, kind, start, target):
        self.kind = kind
        self.start = start
        self.target = target
        self.done = None
        self.end = None


class Corner:
    """One corner's log: switches, phases at both nodes and the path delays."""

    def __init__(self, name, records, expected):
        self.name = name
        self.expected = expected
        self.faults = []
        self.limit_faults = []
        self.switches = []
        self.counts = {kind: 0 for kind, _ in KINDS}
        self.worst = {kind: 0.0 for kind, _ in KINDS}
        self.bins = {kind: [0] * PHASE_BINS for kind, _ in KINDS}
        self.overlaps = 0
        self.judge(records)

    def fault(self, time, text):
        self.faults.append(f"{time:.3f} ps: {text}")

    # A phase under the limit that the switch did not shorten comes from the
    # cells of the path, and it is counted apart from the switch faults.
    def limit_fault(self, time, text):
        self.limit_faults.append(f"{time:.3f} ps: {text}")

    def judge(self, records):
        kinds = [kind for kind, _ in records]
        for needed in ("START", "READY"):
            if needed not in kinds:
                raise NoResult(f"no {needed} line in the {self.name} log")
        if "END" not in kinds and "TIMEOUT" not in kinds:
            raise NoResult(f"no END line in the {self.name} log")
        start = records[kinds.index("START")][1]
        self.seed = int(start[0])
        offsets = {"w": float(start[1]), "n": float(start[2])}
        self.periods = {"w": float(start[3]), "n": float(start[4])}
        period_n = self.periods["n"]

        ready = None
        source = "w"
        switch = None
        in_reset = False
        legs = {"w": "x", "n": "x"}
        last_leg = {(leg, level): -math.inf for leg in "wn" for level in "rf"}
        self.source_edges = {(leg, level): [] for leg in "wn" for level in "rf"}
        self.edges = {node: [] for node, _ in NODES}
        self.core_legs = []
        self.changes = [(-math.inf, "w")]
        end_counts = None

        def close(current, time):
            current.end = time
            self.counts[current.kind] += 1
            self.switches.append(current)

        def open_switch(kind, time, target, phase_source):
            new = Switch(kind, time, target)
            phase = ((time - offsets[phase_source]) % self.periods[phase_source]) / self.periods[phase_source]
            self.bins[kind][min(int(phase * PHASE_BINS), PHASE_BINS - 1)] += 1
            return new

        for kind, fields in records:
            if kind == "START":
                continue
            if kind == "READY":
                ready = float(fields[0])
                continue
            time = float(fields[-1])
            if kind == "SOURCE":
                self.source_edges[(fields[0], fields[1])].append(time)
                continue
            if kind == "RESET":
                in_reset = fields[0] == "fall"
            if kind == "LEG":
                leg, level = fields[0], fields[1]
                legs[leg] = level
                if level != "x":
                    last_leg[(leg, level)] = time
            if ready is None:
                continue

            if kind == "LEG":
                if level == "x":
                    self.fault(time, f"clk_{leg} leg gate output is unknown")
                if legs["w"] == "r" and legs["n"] == "r":
                    self.overlaps += 1
                    self.fault(time, "both legs open: the clk_w and clk_n gate outputs are high together")
            elif kind == "EDGE":
                node, level = fields[0], fields[1]
                self.edges[node].append((level, time))
                if node != "core":
                    continue
                if level == "x":
                    self.fault(time, "mux output is unknown")
                    continue
                leg = max("wn", key=lambda name: last_leg[(name, level)])
                if last_leg[(leg, level)] == -math.inf:
                    self.fault(time, "mux output edge with no leg edge before it")
                    continue
                self.core_legs.append((time, level, leg))
                if switch is None:
                    if leg != source:
                        self.fault(time, f"edge from clk_{leg} while the core runs on clk_{source}")
                elif switch.kind == "aborted":
                    if leg == "n":
                        switch.done = None
                    elif level == "r" and switch.done is None:
                        switch.done = time
                elif switch.done is None:
                    if leg == switch.target and level == "r":
                        switch.done = time
                        source = switch.target
                        self.changes.append((time, source))
                        cycles = (time - switch.start) / period_n
                        self.worst[switch.kind] = max(self.worst[switch.kind], cycles)
                        close(switch, time + 2.0 * period_n)
                        switch = None
                    elif leg != source:
                        self.fault(time, f"{'rising' if level == 'r' else 'falling'} edge from clk_{leg} at the mux output "
                                   f"before the first rising edge of clk_{switch.target}")
            elif kind == "SELECT":
                target = {"w2n": "n", "n2w": "w"}.get(fields[0])
                if target is None:
                    self.fault(time, "select is unknown")
                elif in_reset or (switch is None and source == target):
                    pass
                else:
                    if switch is not None:
                        self.fault(time, f"{fields[0]} switch starts before the previous one is done")
                    switch = open_switch(fields[0], time, target, target)
            elif kind == "RESET" and fields[0] == "fall":
                if switch is not None:
                    switch = open_switch("aborted", time, "w", "w")
                elif source == "n":
                    switch = open_switch("reset", time, "w", "w")
            elif kind == "RESET" and fields[0] == "rise":
                if switch is not None and switch.kind == "aborted":
                    if switch.done is None:
                        self.fault(time, "reset released before clk_w returned to the mux output")
                    else:
                        cycles = (switch.done - switch.start) / period_n
                        self.worst["aborted"] = max(self.worst["aborted"], cycles)
                        source = "w"
                        self.changes.append((switch.done, "w"))
                    close(switch, max(time, (switch.done or time)) + 2.0 * period_n)
                    switch = None
            elif kind == "TIMEOUT":
                self.fault(time, "a switch was not done within the time-out of the testbench")
            elif kind == "END":
                end_counts = [int(value) for value in fields[:3]]

        self.ready = ready
        if ready is None or not self.edges["core"]:
            raise NoResult(f"no mux output edge after the start of measurement in the {self.name} log")
        if not self.edges["leaf"]:
            raise NoResult(f"no leaf clock edge after the start of measurement in the {self.name} log")
        if switch is not None and "TIMEOUT" not in kinds:
            self.fault(self.edges["core"][-1][1], f"{switch.kind} switch not finished at the end")
        if end_counts is not None:
            w2n, n2w, resets = end_counts
            counts = self.counts
            if counts["n2w"] != n2w or counts["w2n"] < w2n or counts["reset"] + counts["aborted"] > resets:
                self.fault(0.0, f"testbench counted w2n {w2n} n2w {n2w} resets {resets}, the log shows {counts}")
        self.switches.sort(key=lambda item: item.start)
        self.window_starts = [switch.start for switch in self.switches]
        self.longest_window = max([switch.end - switch.start for switch in self.switches], default=0.0)
        self.changes.sort()
        self.change_times = [time for time, _ in self.changes]
        self.phases()
        self.delays()

    def window(self, start, end):
        index = bisect.bisect_right(self.window_starts, end) - 1
        while index >= 0 and self.switches[index].start > start - self.longest_window:
            switch = self.switches[index]
            if start <= switch.end and end >= switch.start:
                return switch.kind
            index -= 1
        return None

    def source_at(self, time):
        index = bisect.bisect_right(self.change_times, time) - 1
        return self.changes[index][1]

    def phases(self):
        self.min_phase = {}
        short = {}
        for node, _ in NODES:
            edges = self.edges[node]
            for (level, start), (next_level, end) in zip(edges, edges[1:]):
                if level == "x" or next_level == "x":
                    if node == "leaf":
                        self.fault(end, "leaf clock is unknown")
                    continue
                if level == next_level:
                    continue
                kind = self.window(start, end)
                group = kind if kind else f"steady_{self.source_at(start)}"
                key = (node, level, group)
                length = end - start
                self.min_phase[key] = min(self.min_phase.get(key, math.inf), length)
                if length < MIN_PHASE_PS - TOLERANCE_PS:
                    short.setdefault(key, [0, end])[0] += 1
        for node, label in NODES:
            for level, name in LEVELS:
                groups = {group: entry for (key_node, key_level, group), entry in short.items()
                          if (key_node, key_level) == (node, level)}
                if not groups:
                    continue
                steady = sum(count for group, (count, _) in groups.items() if group.startswith("steady"))
                total = sum(count for count, _ in groups.values())
                shortest = min(self.min_phase[(node, level, group)] for group in groups)
                first = min(time for _, time in groups.values())
                self.limit_fault(first, f"{name} phase of {shortest:.3f} ps at the {label}: {total} phases under "
                                 f"{MIN_PHASE_PS:.0f} ps, {steady} of them on a steady clock")
        # A phase around a switch must be no shorter than the steady phases of
        # both sources through the same cells.
        for node, label in NODES:
            for level, name in LEVELS:
                steady = min(self.min_phase.get((node, level, "steady_w"), math.inf),
                             self.min_phase.get((node, level, "steady_n"), math.inf))
                if math.isinf(steady):
                    raise NoResult(f"no steady {name} phase at the {label} in the {self.name} log")
                for kind, kind_label in KINDS:
                    shortest = self.min_phase.get((node, level, kind), math.inf)
                    if shortest < steady - SHORTENED_PS:
                        self.fault(0.0, f"{kind_label}: {name} phase of {shortest:.3f} ps at the {label}, "
                                   f"shorter than the steady {steady:.3f} ps: the switch shortened a phase")

    def delays(self):
        """Path delays from each clock port on steady edges, against the SDF."""
        self.measured = {}
        samples = {}
        core = [(time, level, leg) for time, level, leg in self.core_legs if self.window(time, time) is None]
        leaf = [(time, level, self.source_at(time)) for level, time in self.edges["leaf"]
                if level != "x" and self.window(time, time) is None]
        for node, edges in (("core", core), ("leaf", leaf)):
            for time, level, leg in edges:
                sources = self.source_edges[(leg, level)]
                index = bisect.bisect_left(sources, time) - 1
                if index >= 0:
                    samples.setdefault((node, leg, level), []).append(time - sources[index])
        for node, _ in NODES:
            for leg in "wn":
                expected = self.expected[f"{node}_{leg}"]
                for position, level in enumerate("rf"):
                    values = samples.get((node, leg, level))
                    if not values:
                        raise NoResult(f"no steady {node} edge from clk_{leg} in the {self.name} log")
                    # The median must be the SDF's delay, or the delays were
                    # not annotated as written. Single edges off it on a
                    # steady clock come from the other leg.
                    values.sort()
                    median = values[len(values) // 2]
                    self.measured[(node, leg, level)] = (median, values[0], values[-1])
                    if abs(median - expected[position]) > DELAY_TOLERANCE_PS:
                        raise NoResult(f"{self.name}: simulated delay from clk_{leg} to the {dict(NODES)[node]} on "
                                       f"{'rising' if level == 'r' else 'falling'} edges is {median:.3f} ps, "
                                       f"the SDF gives {expected[position]:.3f} ps")
                    off = [value for value in values if abs(value - expected[position]) > DELAY_TOLERANCE_PS]
                    if off:
                        worst = max(abs(value - expected[position]) for value in off)
                        self.fault(0.0, f"{len(off)} {'rising' if level == 'r' else 'falling'} edges at the "
                                   f"{dict(NODES)[node]} on steady clk_{leg} are up to {worst:.3f} ps off their path delay")


def read_violations(path):
    """Timing check rows of the simulator, tab separated with a header."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise NoResult(f"no timing check table: {error}")
    if not lines:
        raise NoResult(f"timing check table {path} is empty, not even a header")
    header = lines[0].split("\t")
    for column in ("t", "instance", "check"):
        if column not in header:
            raise NoResult(f"timing check table {path} has no column {column}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise NoResult(f"line {number} of {path} not understood: {line}")
        row = dict(zip(header, fields))
        try:
            row["t"] = float(row["t"])
        except ValueError:
            raise NoResult(f"line {number} of {path} not understood: {line}")
        rows.append(row)
    return rows


def judge_violations(corner, rows, ticks_per_ps, ready_ps, allowed):
    counted = {}
    for row in rows:
        if row["t"] / ticks_per_ps < ready_ps:
            continue
        expected = re.search(allowed, row["instance"]) is not None
        key = ("synchronizer first stages" if expected else row["instance"], row["check"])
        counted[key] = counted.get(key, 0) + 1
        if not expected and counted[key] == 1:
            corner.fault(row["t"] / ticks_per_ps, f"timing check {row['check']} fails at {row['instance']}")
    return counted


def report(corner, leaf, minimum, violations):
    print(f"corner {corner.name}, seed {corner.seed}, clk_w {corner.periods['w']} ps, clk_n {corner.periods['n']} ps")
    print(f"  {'shortest phase ps':24} {'steady clk_w':>12} {'steady clk_n':>12} {'around switches':>16}")
    failed = list(corner.faults)
    for node, label in NODES:
        for level, name in LEVELS:
            values = [corner.min_phase.get((node, level, group), math.inf) for group in ("steady_w", "steady_n")]
            around = min(corner.min_phase.get((node, level, kind), math.inf) for kind, _ in KINDS)
            print(f"  {name + ' at ' + label:24} {values[0]:12.3f} {values[1]:12.3f} {around:16.3f}")
    print(f"  {'switch':24} {'count':>12} {'worst cycles':>12} {'phase bins':>16}")
    for kind, label in KINDS:
        hit = sum(1 for count in corner.bins[kind] if count)
        print(f"  {label:24} {corner.counts[kind]:12d} {corner.worst[kind]:12.3f} {hit:>11d} of {PHASE_BINS}")
        if corner.counts[kind] < minimum[kind]:
            failed.append(f"{label}: {corner.counts[kind]} switches, {minimum[kind]} needed")
        if corner.worst[kind] > MAX_SWITCH_CYCLES:
            failed.append(f"{label}: worst switch {corner.worst[kind]:.3f} clk_n cycles")
        if minimum[kind] and hit < PHASE_BINS:
            failed.append(f"{label}: switch start covers {hit} of {PHASE_BINS} bins of the target clock phase")
    delays = ", ".join(f"{node} clk_{leg} {corner.measured[(node, leg, 'r')][0]:.1f}/{corner.measured[(node, leg, 'f')][0]:.1f}"
                       for node, _ in NODES for leg in "wn")
    print(f"  path delay rise/fall ps, as the SDF gives: {delays}")
    if violations is not None:
        text = ", ".join(f"{instance} {check} {count}" for (instance, check), count in sorted(violations.items())) or "none"
        print(f"  timing checks failed after the start: {text}")
    print(f"  both legs open {corner.overlaps} times")
    print(f"  switch faults {len(failed)}")
    for line in failed[:12]:
        print(f"    {line}")
    if len(failed) > 12:
        print(f"    and {len(failed) - 12} more")
    print(f"  phases under {MIN_PHASE_PS:.0f} ps that no switch shortened: {'none' if not corner.limit_faults else ''}")
    for line in corner.limit_faults:
        print(f"    {line}")
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--cut", required=True, help="summary of the cut, with the path delays of each corner")
    parser.add_argument("--corners", nargs="+", required=True, help="corners that must all be judged")
    parser.add_argument("--log", required=True, help="simulation log, {corner} in the name")
    parser.add_argument("--violations", help="timing check table of the simulator, {corner} in the name")
    parser.add_argument("--ticks-per-ps", type=float, default=1000.0, help="time unit of the timing check table")
    parser.add_argument("--allowed-violations", default=r"\.u_sync_\w+\.meta_q",
                        help="instances whose timing checks may fail, because they sample another clock")
    parser.add_argument("--switching-only", action="store_true",
                        help="judge the switches alone, and only list the phases that the cells make short")
    parser.add_argument("--timeout", type=float, default=300.0, help="seconds for each simulation")
    parser.add_argument("--min-switches", type=int, default=201)
    parser.add_argument("--min-resets", type=int, default=50)
    parser.add_argument("--min-aborted", type=int, default=150)
    parser.add_argument("command", nargs=argparse.REMAINDER, help="simulation command after --, {corner} in it")
    arguments = parser.parse_args()
    command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command
    minimum = {"w2n": arguments.min_switches, "n2w": arguments.min_switches,
               "reset": arguments.min_resets, "aborted": arguments.min_aborted}

    try:
        cut = json.load(open(arguments.cut))
        cut_corners = cut["corners"]
        print(f"timed clock switch check, {cut['cells']} cells of the layout, leaf {cut['leaf']}")
    except (OSError, ValueError, KeyError) as error:
        print(f"timed clock switch check did not run: no cut summary: {error}")
        print("FAIL")
        return EXIT_NO_RUN

    summary = []
    status = EXIT_PASS
    for name in arguments.corners:
        log = arguments.log.format(corner=name)
        try:
            if name not in cut_corners:
                raise NoResult(f"the cut has no delays for corner {name}")
            if command:
                run_simulation([word.format(corner=name) for word in command], log, arguments.timeout)
            corner = Corner(name, read_records(log), cut_corners[name])
            violations = None
            if arguments.violations:
                rows = read_violations(arguments.violations.format(corner=name))
                violations = judge_violations(corner, rows, arguments.ticks_per_ps, corner.ready, arguments.allowed_violations)
        except NoResult as error:
            print(f"corner {name}: did not run: {error}")
            summary.append(f"{name}: did not run")
            status = EXIT_NO_RUN
            continue
        failed = report(corner, cut["leaf"], minimum, violations)
        shortest = {node: min(value for key, value in corner.min_phase.items() if key[0] == node) for node, _ in NODES}
        worst = max(corner.worst.values())
        missed = bool(failed) or (bool(corner.limit_faults) and not arguments.switching_only)
        verdict = "switches pass" if not failed else "switches miss"
        verdict += f", phase limit {'miss' if corner.limit_faults else 'pass'}"
        summary.append(f"{name}: {verdict}; shortest phase {shortest['core']:.1f} ps at the mux output and "
                       f"{shortest['leaf']:.1f} ps at the leaf, worst switch {worst:.2f} clk_n cycles, "
                       f"{corner.counts['w2n']} and {corner.counts['n2w'] + corner.counts['reset']} switches each way, "
                       f"{corner.counts['aborted']} resets inside a switch, both legs open {corner.overlaps} times")
        if missed and status == EXIT_PASS:
            status = EXIT_FAIL
    print("summary" + (", switches alone judged" if arguments.switching_only else ""))
    for line in summary:
        print(f"  {line}")
    print("PASS" if status == EXIT_PASS else "FAIL")
    return status


if __name__ == "__main__":
    sys.exit(main())
