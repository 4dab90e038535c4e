#!/usr/bin/env python3
"""Deliberate test bug: take the second stage out of the APB acknowledge synchronizer.

The drivers of the two stages' output nets are swapped in the built final
DEF, so that the first stage feeds the APB logic straight and the second
stage only loops back on itself. Run from the root of a copy of the project.
"""

import re
import sys

FIRST = "u_apb.u_ack_sync.meta_q$_DFF_P_"
SECOND = "u_apb.u_ack_sync.sync_q$_DFF_P_"


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else "build/dpd_tile/final.def"
    text = open(path).read()
    first = f"( {FIRST} QN )"
    second = f"( {SECOND} QN )"
    if text.count(first) != 1 or text.count(second) != 1:
        print(f"crossing fault: {text.count(first)} and {text.count(second)} output pins of {FIRST} and {SECOND} in {path}, one each expected")
        return 1
    text = text.replace(first, "@FIRST@").replace(second, first).replace("@FIRST@", second)
    with open(path, "w") as out:
        out.write(text)
    print(f"crossing fault: {FIRST} now drives the loads of {SECOND} in {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
