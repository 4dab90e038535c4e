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

# Register values after both resets
# Interface of the beam predistortion tile, sections "Register map" and
# "Register fields". Unlisted bits read 0. BUS_STATUS.core_reset has no reset
# value but reads 0 once the core reset has passed its synchronizer, long
# before the read. PARAMS is fixed by the design. Its lanes field is
# MAC_LANES, which is 6 in the package dpd_pkg, and combining is 4 with four
# lanes or more. Address 0x0200 names no register and reads 0 (section
# "APB transfers").
REGISTER_FIELDS = [
    (0x0000, "ID", "", "31:0", 0x44505401),
    (0x0004, "BUS_STATUS", "core_reset", "0", 0),
    (0x0004, "BUS_STATUS", "timeout", "1", 0),
    (0x0004, "BUS_STATUS", "waiting", "2", 0),
    (0x0100, "CTRL", "rate", "0", 0),
    (0x0100, "CTRL", "mute", "1", 0),
    (0x0100, "CTRL", "bypass", "2", 1),
    (0x0100, "CTRL", "ref_src", "3", 0),
    (0x0104, "STATUS", "rate", "0", 0),
    (0x0104, "STATUS", "ref_active", "1", 0),
    (0x0104, "STATUS", "obs_active", "2", 0),
    (0x0104, "STATUS", "basis_busy", "3", 0),
    (0x0104, "STATUS", "train_busy", "4", 0),
    (0x0104, "STATUS", "clear_busy", "5", 0),
    (0x0104, "STATUS", "swap_pending", "6", 0),
    (0x0104, "STATUS", "obs_chain", "11:8", 0),
    (0x0104, "STATUS", "refused", "31", 0),
    (0x0108, "CAPTURE", "chains", "15:0", 0),
    (0x0108, "CAPTURE", "ref", "16", 0),
    (0x010C, "LOOP_DELAY", "delay", "11:0", 0),
    (0x0110, "BEAM", "beam", "5:0", 0),
    (0x0118, "GRAM_BANK", "active", "0", 0),
    (0x011C, "SWAP", "pending", "0", 0),
    (0x011C, "SWAP", "active", "7:4", 0),
    (0x0120, "TRAIN_CYCLES", "cycles", "31:0", 0),
    (0x0124, "PARAMS", "lanes", "3:0", 6),
    (0x0124, "PARAMS", "combining", "7:4", 4),
    (0x0200, "no register", "", "31:0", 0),
]

SUMMARY = r"core_samples (\d+) apb_samples (\d+) unknown (\d+) transfers (\d+) ([\d.]+)$"
LINE_PATTERNS = {
    "START": re.compile(r"seed (\d+)$"),
    "RELEASE": re.compile(r"([\d.]+)$"),
    "UNKNOWN": re.compile(r"(core|apb) (\w+) ([01xz]+) ([\d.]+)$"),
    "APB": re.compile(r"read ([0-9a-f]{4}) data ([01xz]{32}) slverr ([01xz]) ([\d.]+)$"),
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


def register_table():
    registers = {}
    for address, register, field, bits, value in REGISTER_FIELDS:
        high, _, low = bits.partition(":")
        positions = list(range(int(high), int(low or high) - 1, -1))
        name = f"{register}.{field}" if field else register
        registers.setdefault(address, (register, []))[1].append((name, positions, value))

    # Unlisted bits as one more field
    for register, fields in registers.values():
        listed = {bit for _, positions, _ in fields for bit in positions}
        spare = [bit for bit in range(31, -1, -1) if bit not in listed]
        if spare:
            fields.append((f"{register} unlisted bits", spare, 0))
    return registers


def check_read(registers, fields):
    address, data, slverr, time = int(fields[0], 16), fields[1], fields[2], fields[3]
    if address not in registers:
        return [f"{time} ps: {address:#06x} was read but has no expected value"]
    register, register_fields = registers[address]
    where = f"{time} ps: {address:#06x}"
    if slverr != "0":
        return [f"{where} {register} read ended with pslverr {slverr}"]

    faults = []
    for name, positions, expected in register_fields:
        bits = "".join(data[31 - bit] for bit in positions)
        digits = (len(bits) + 3) // 4
        if any(bit in "xz" for bit in bits):
            faults.append(f"{where} {name} read {bits}, expected {expected:#0{digits + 2}x}")
        elif int(bits, 2) != expected:
            faults.append(f"{where} {name} read {int(bits, 2):#0{digits + 2}x}, expected {expected:#0{digits + 2}x}")
    return faults


def judge(records):
    kinds = [kind for kind, _ in records]
    for needed in ("START", "RELEASE"):
        if needed not in kinds:
            raise NoResult(f"no {needed} line in the simulation log")
    if "END" not in kinds and "TIMEOUT" not in kinds:
        raise NoResult("the simulation log has no summary line")

    faults = []
    summary = None
    registers = register_table()
    read = set()
    for kind, fields in records:
        if kind == "UNKNOWN":
            clock = "a core" if fields[0] == "core" else "an APB"
            faults.append(f"{fields[3]} ps: {fields[1]} is {fields[2]} at {clock} clock edge")
        elif kind == "APB":
            read.add(int(fields[0], 16))
            faults.extend(check_read(registers, fields))
        elif kind == "APB_TIMEOUT":
            read.add(int(fields[0], 16))
            register = registers.get(int(fields[0], 16), ("unlisted address",))[0]
            faults.append(f"{fields[1]} ps: {int(fields[0], 16):#06x} {register} read got no apb_pready")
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
    for address, (register, _) in sorted(registers.items()):
        if address not in read:
            faults.append(f"{address:#06x} {register} was never read")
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
