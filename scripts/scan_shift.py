#!/usr/bin/env python3
"""Inputs for the scan shift simulation of a stitched netlist, and its verdict."""

import argparse
import os
import re
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
CELL_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE"]
SCAN_FLOP = re.compile(r"^SDFHx\d+_ASAP7_75t_")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_")
LOCKUP = re.compile(r"^DLLx\d+_ASAP7_75t_")
OTHER_VT = re.compile(r"_ASAP7_75t_(L|SL|SRAM)\b")
STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[\w\[\]]+)?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]]+)\s*$")


def fail(message):
    print(f"scan shift: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        text = re.sub(r"/\*.*?\*/", "", path.read_text(), flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        ports = re.search(r"\binput\s+\[(\d+):0\]\s*scan_in\s*;", text)
        if not ports:
            fail(f"{path} declares no scan_in bus")
        self.scan_width = int(ports.group(1)) + 1
        self.cells = {}
        self.loads = {}
        self.alias = {}
        body = text[text.index(";") + 1:]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith(("input", "output", "wire", "inout", "endmodule")):
                continue
            assign = ASSIGN.match(statement)
            if assign:
                self.alias[plain(assign.group(1))] = plain(assign.group(2))
                continue
            match = STATEMENT.match(statement)
            if not match:
                if statement.startswith("module"):
                    fail(f"{path} holds more than one module")
                fail(f"unparsed statement in {path}: {statement[:80]}")
            master, name, pins = match.groups()
            connections = {pin: plain(net) for pin, net in PIN.findall(pins) if net}
            self.cells[plain(name)] = (master, connections)
            for pin, net in connections.items():
                self.loads.setdefault(net, []).append((plain(name), pin))
        # an assign makes the port a load of the net behind it
        for port, net in self.alias.items():
            self.loads.setdefault(net, []).append((None, port))

    def next_stage(self, net, target):
        """SI pins and the target port behind a net, through buffers, inverters and lockup latches."""
        found = []
        frontier = [(net, 0)]
        for _ in range(12):
            reached = []
            for current, inversions in frontier:
                if current == target:
                    found.append(("port", target, inversions))
                    continue
                for cell, pin in self.loads.get(current, []):
                    if cell is None:
                        if pin == target:
                            found.append(("port", target, inversions))
                        continue
                    master, connections = self.cells[cell]
                    if SCAN_FLOP.match(master) and pin == "SI":
                        found.append((cell, connections.get("QN"), inversions))
                    elif BUFFER.match(master) and pin == "A":
                        reached.append((connections.get("Y"), inversions))
                    elif INVERTER.match(master) and pin == "A":
                        reached.append((connections.get("Y"), inversions + 1))
                    elif LOCKUP.match(master) and pin == "D":
                        reached.append((connections.get("Q"), inversions))
            frontier = [(net, inversions) for net, inversions in reached if net]
        return found

    def trace(self, chain, limit):
        """Scan flops from scan_in[chain] to scan_out[chain]."""
        flops = []
        net = f"scan_in[{chain}]"
        target = f"scan_out[{chain}]"
        while len(flops) <= limit:
            steps = self.next_stage(net, target)
            if len(steps) != 1 or steps[0][2] % 2:
                return flops + [f"<{len(steps)} ways on from net {net}>"]
            cell, net, inversions = steps[0]
            if cell == "port":
                return flops
            if net is None:
                return flops + [f"<{cell} has no QN net>"]
            flops.append(cell)
        return flops + ["<loop>"]


def read_chain_list(path):
    chains = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
            fail(f"{path}:{number}: expected 'chain position instance'")
        chain, position, instance = int(fields[0]), int(fields[1]), fields[2]
        members = chains.setdefault(chain, [])
        if position != len(members):
            fail(f"{path}:{number}: position {position} out of order")
        members.append(instance)
    if not chains or sorted(chains) != list(range(len(chains))):
        fail(f"{path}: chains must be numbered from 0 without gaps")
    return chains


def prepare(arguments):
    netlist_path = Path(arguments.netlist)
    chain_path = Path(arguments.chains)
    out = Path(arguments.out).resolve()
    for path in (netlist_path, chain_path):
        if not path.is_file():
            fail(f"missing {path}")
    cell_dir = Path(os.environ.get("FLOW_HOME", "")) / "platforms/asap7/verilog/stdcell"
    cell_models = [cell_dir / f"asap7sc7p5t_{group}_RVT_TT_201020.v" for group in CELL_GROUPS]
    sequential_model = cell_dir / "asap7sc7p5t_SEQ_RVT_TT_220101.v"
    physical_model = cell_dir / "empty.v"
    for path in cell_models + [sequential_model, physical_model]:
        if not path.is_file():
            fail(f"missing cell model {path} (is FLOW_HOME set?)")
    macro_models = sorted((REPO / "models").glob("*.sv"))
    out.mkdir(parents=True, exist_ok=True)

    netlist = Netlist(netlist_path)
    chains = read_chain_list(chain_path)
    chain_count = netlist.scan_width
    if chain_count != len(chains):
        fail(f"netlist has {chain_count} scan_in ports, chain list {len(chains)} chains")

    # Cross-check of the chain list against the netlist
    mismatches = 0
    for chain, members in chains.items():
        for instance in members:
            if instance not in netlist.cells:
                fail(f"chain {chain}: {instance} is not in the netlist")
            if not SCAN_FLOP.match(netlist.cells[instance][0]):
                fail(f"chain {chain}: {instance} is a {netlist.cells[instance][0]}")
        traced = netlist.trace(chain, len(members) + 16)
        if traced == members:
            print(f"netlist trace: chain {chain} has {len(traced)} flops as listed")
        else:
            mismatches += 1
            first = next((i for i, (a, b) in enumerate(zip(traced, members)) if a != b), min(len(traced), len(members)))
            print(f"netlist trace: chain {chain} differs from the list at position {first}: "
                  f"traced {len(traced)} entries, listed {len(members)}")
    (out / "trace.txt").write_text(f"mismatches {mismatches}\n")

    # The kit models are RVT only, and flop outputs get a delay so that a
    # clock that reaches the next flop a few delta cycles later (behind a
    # clock gate or tree buffer) cannot race the shift
    (out / "netlist.v").write_text(OTHER_VT.sub("_ASAP7_75t_R", netlist_path.read_text()))
    sequential, delayed = re.subn(r"buf \((QN?), (int_fwire_IQN?)\);", r"buf #0.05 (\1, \2);",
                                  sequential_model.read_text())
    if delayed == 0:
        fail(f"no flop output found to delay in {sequential_model}")
    (out / "seq_cells.v").write_text(sequential)

    files = [*map(str, cell_models), str(out / "seq_cells.v"), str(physical_model),
             *map(str, macro_models), str(out / "netlist.v"), str(REPO / "tb/scan_shift_tb.sv")]
    (out / "files.f").write_text("\n".join(files) + "\n")
    (out / "chains.f").write_text("".join(f"+chain_length_{k}={len(m)}\n" for k, m in chains.items()))
    print(f"scan shift: {len(chains)} chains, lengths {' '.join(str(len(m)) for m in chains.values())}")


def check(arguments):
    log_path = Path(arguments.log)
    trace_path = Path(arguments.out) / "trace.txt"
    chains = read_chain_list(Path(arguments.chains))
    if not log_path.is_file():
        fail(f"missing {log_path}")
    if not trace_path.is_file():
        fail(f"missing {trace_path}")
    log = log_path.read_text()
    failed = []
    for chain, members in chains.items():
        match = re.search(rf"^chain {chain} length (\d+) (PASS|FAIL)", log, re.M)
        if not match:
            failed.append(f"chain {chain}: no verdict in the log")
        elif int(match.group(1)) != len(members):
            failed.append(f"chain {chain}: simulated {match.group(1)} flops, listed {len(members)}")
        elif match.group(2) != "PASS":
            failed.append(f"chain {chain}: FAIL")
    if not re.search(rf"^scan shift: PASS, {len(chains)} chains", log, re.M):
        failed.append("no overall PASS in the log")
    mismatches = int(trace_path.read_text().split()[1])
    if mismatches:
        failed.append(f"{mismatches} chains differ between netlist and chain list")
    for line in failed:
        print(f"scan shift: {line}")
    if failed:
        sys.exit(1)
    print(f"scan shift: PASS, {len(chains)} chains, {sum(map(len, chains.values()))} flops")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("prepare", "check"):
        command = commands.add_parser(name)
        command.add_argument("--chains", required=True, help="chain list written by the stitch")
        command.add_argument("--out", required=True, help="build folder of the simulation")
        if name == "prepare":
            command.add_argument("--netlist", required=True, help="stitched netlist")
        else:
            command.add_argument("--log", required=True, help="simulation log")
    arguments = parser.parse_args()
    prepare(arguments) if arguments.command == "prepare" else check(arguments)


if __name__ == "__main__":
    main()
