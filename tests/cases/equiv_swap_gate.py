#!/usr/bin/env python3
"""Copy a flat ASAP7 netlist with one gate behind an output port changed."""

import argparse
import re
import sys

# Pin-compatible cells of another function
SWAPS = {}
for first, second, sizes in (
    ("AND2", "OR2", ("x2", "x4", "x6")),
    ("XOR2", "XNOR2", ("x1", "x2", "xp5")),
    ("NAND2", "NOR2", ("x1", "x1p5", "x2", "xp33", "xp67")),
):
    for size in sizes:
        SWAPS[first + size] = second + size
        SWAPS[second + size] = first + size

CELL = re.compile(r"^([A-Za-z0-9]+)_ASAP7_75t_([A-Z]+)$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
OUTPUT = re.compile(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", re.M)
OUTPUT_PINS = ("Y", "QN", "Q", "CON", "SN")


def output_bits(text):
    bits = []
    for high, low, name in OUTPUT.findall(text):
        if high == "":
            bits.append(name)
        else:
            step = 1 if int(high) >= int(low) else -1
            bits.extend("%s[%d]" % (name, index) for index in range(int(low), int(high) + step, step))
    return sorted(bits)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    # Drivers by net
    drivers = {}
    instances = {}
    for match in INSTANCE.finditer(text):
        cell, name = match.group(1), match.group(2).strip()
        pins = dict(PIN.findall(match.group(3)))
        instances[name] = (cell, pins, match)
        for pin in OUTPUT_PINS:
            if pins.get(pin):
                drivers[pins[pin]] = name

    # First port whose gate has a twin, seen through buffers
    for port in output_bits(text):
        net = port
        for _ in range(16):
            name = drivers.get(net)
            if name is None:
                break
            cell, pins, match = instances[name]
            parts = CELL.match(cell)
            if parts is None:
                break
            if parts.group(1).startswith(("BUF", "HB")) and "A" in pins:
                net = pins["A"]
                continue
            twin = SWAPS.get(parts.group(1))
            if twin is None:
                break
            new_cell = "%s_ASAP7_75t_%s" % (twin, parts.group(2))
            start = match.start(1)
            changed = text[:start] + new_cell + text[start + len(cell):]
            with open(args.output, "w") as target:
                target.write(changed)
            print("changed %s from %s to %s, seen at port %s" % (name, cell, new_cell, port))
            return

    sys.exit("no output port is driven by a gate with a twin in the table")


if __name__ == "__main__":
    main()
