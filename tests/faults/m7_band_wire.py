#!/usr/bin/env python3
"""Deliberate test bug: draw one wire of a signal net in a reserved M7 band.

The first net in the NETS section of the built final DEF gets an M7 segment
down the middle of the first M7 band that the routed DEF reserves. Run from
the root of a copy of the project.
"""

import re
import sys


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else "build/dpd_tile/final.def"
    bands_path = sys.argv[2] if len(sys.argv) > 2 else "build/dpd_tile/routed.def"
    band = re.search(r"-\s+LAYER\s+M7\s+RECT\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\d+)\s+(\d+)\s*\)", open(bands_path).read())
    if not band:
        print(f"band fault: no M7 blockage in {bands_path}")
        return 1
    x_low, y_low, x_high, y_high = (int(value) for value in band.groups())
    x = (x_low + x_high) // 2
    text = open(path).read()
    nets = text.find("\nNETS ")
    routed = re.compile(r"(\n\s+\+ ROUTED [^\n]*)").search(text, nets) if nets >= 0 else None
    if not routed:
        print(f"band fault: no routed net in {path}")
        return 1
    wire = f"\n      NEW M7 ( {x} {y_low + 10000} ) ( * {y_low + 30000} )"
    text = text[:routed.end()] + wire + text[routed.end():]
    with open(path, "w") as out:
        out.write(text)
    print(f"band fault: M7 wire at x {x} drawn in the band {x_low} to {x_high} of {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
