#!/usr/bin/env python3
"""Deliberate test bug: take the break-before-make feedback out of the built final netlist.

Each leg of the core clock mux then sees the other leg closed at all times,
and under reset the clk_w leg no longer waits for the clk_n leg, so both
legs can be open together. Run from the root of a copy of the project.
"""

import re
import sys

TIES = {
    "u_core_clk_mux.u_sync_open_n.meta_q": "1'b0",
    "u_core_clk_mux.u_sync_open_w.meta_q": "1'b0",
    "u_core_clk_mux.u_sync_closed_n.meta_q": "1'b1",
}


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else "build/dpd_tile/final.v"
    text = open(path).read()
    for prefix, value in TIES.items():
        pattern = re.compile(r"(\\" + re.escape(prefix) + r"\S*\s+\([^;]*?\.D\()([^)]*)(\))")
        text, count = pattern.subn(lambda match: match.group(1) + value + match.group(3), text)
        if count != 1:
            print(f"clock mux fault: {count} D pins of {prefix}* in {path}, one expected")
            return 1
    with open(path, "w") as out:
        out.write(text)
    print(f"clock mux fault: {len(TIES)} feedback synchronizer inputs tied in {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
