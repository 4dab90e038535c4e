#!/usr/bin/env python3
"""Bad input of the LEF check: a copy of the tile's abstract with one more
M7 obstruction, over the first reserved band (19.824 to 29.744 um)."""
import sys

source, target = sys.argv[1], sys.argv[2]
lines = open(source).read().splitlines()
out, added = [], False
for line in lines:
    out.append(line)
    if not added and line.strip() == "LAYER M7 ;" and any(l.strip() == "OBS" for l in out):
        out.append("     RECT  19.824 0.000 29.744 223.020 ;")
        added = True
if not added:
    sys.exit("lef_band_covered: no M7 obstruction in " + source)
open(target, "w").write("\n".join(out) + "\n")
