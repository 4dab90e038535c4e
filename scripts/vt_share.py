#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a DEF or netlist."""

import argparse
import gzip
import re
import sys

LIMIT_PCT = 32.0

# ASAP7 cell names end in the threshold flavour
CELL_NAME = re.compile(r"^\\?([A-Za-z0-9]+)_ASAP7_75t_(SL|L|R|SRAM)$")
PHYSICAL_ONLY = ("FILLER", "FILLERxp5", "TAPCELL", "DECAP")
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}

DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
VERILOG_INSTANCE = re.compile(r"^\s*(\\?[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")


class InputError(Exception):
    pass


def open_text(path):
    try:
        if path.endswith(".gz"):
            return gzip.open(path, "rt", errors="replace")
        return open(path, errors="replace")
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


def def_masters(path):
    """Masters of the COMPONENTS section of a DEF."""
    masters = []
    declared = None
    inside = False
    with open_text(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
                declared = int(words[1]) if len(words) > 1 and words[1].isdigit() else None
                continue
            if inside and words[:2] == ["END", "COMPONENTS"]:
                inside = False
                break
            if inside:
                match = DEF_COMPONENT.match(line)
                if match:
                    masters.append(match.group(2))
    if declared is None:
        raise InputError(f"{path} has no COMPONENTS section")
    if inside:
        raise InputError(f"{path} ends inside its COMPONENTS section")
    if len(masters) != declared:
        raise InputError(f"{path} declares {declared} components and lists {len(masters)}")
    return masters


def netlist_masters(path):
    """Masters of the cell instances in a flat Verilog netlist."""
    masters = []
    modules = 0
    with open_text(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("module "):
                modules += 1
                continue
            match = VERILOG_INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                masters.append(match.group(1).lstrip("\\"))
    if modules == 0:
        raise InputError(f"{path} has no module")
    return masters


def count(masters):
    flavours = {name: 0 for name in FLAVOURS.values()}
    physical = 0
    others = {}
    for master in masters:
        match = CELL_NAME.match(master)
        if not match:
            others[master] = others.get(master, 0) + 1
            continue
        if match.group(1).startswith(PHYSICAL_ONLY):
            physical += 1
            continue
        flavours[FLAVOURS[match.group(2)]] += 1
    return flavours, physical, others


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="DEF (.def) or Verilog netlist (.v), optionally gzipped")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest SLVT share in percent")
    args = parser.parse_args()

    try:
        stem = args.design[:-3] if args.design.endswith(".gz") else args.design
        if stem.endswith(".def"):
            masters = def_masters(args.design)
        elif stem.endswith(".v"):
            masters = netlist_masters(args.design)
        else:
            raise InputError(f"{args.design} is neither a DEF nor a Verilog netlist")
        flavours, physical, others = count(masters)
        cells = sum(flavours.values())
        if cells == 0:
            raise InputError(f"{args.design} holds no ASAP7 standard cell")
    except InputError as error:
        print(f"vt_share: {error}")
        print("vt_share FAIL")
        return 2

    share = 100.0 * flavours["SLVT"] / cells
    result = "PASS" if share <= args.limit else "FAIL"
    print(f"vt_share: {cells} standard cells counted, {physical} fill, tap and decap cells left out")
    if others:
        listed = ", ".join(f"{name} {number}" for name, number in sorted(others.items()))
        print(f"vt_share: {sum(others.values())} other instances left out ({listed})")
    for flavour, number in flavours.items():
        print(f"vt_share: {flavour} {number} ({100.0 * number / cells:.2f}%)")
    print(f"slvt_share_pct {share:.2f} {result} (limit {args.limit:.0f})")
    return 0 if result == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
