#!/usr/bin/env python3
"""Copy a flat netlist with some outputs of the top module turned into wires."""

import argparse
import re
import sys


def strip_outputs(text, top, ports):
    header = re.search(r"\bmodule\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
    if header is None:
        sys.exit("no module %s" % top)
    end = text.find("endmodule", header.end())
    if end < 0:
        sys.exit("module %s has no endmodule" % top)

    # Port list
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit("module %s has no port %s" % (top, " ".join(missing)))
    kept = [name for name in names if name not in ports]
    new_header = "module %s (%s);" % (top, ",\n    ".join(kept))

    # Declarations
    body = text[header.end():end]
    for port in ports:
        pattern = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port), re.M)
        body, count = pattern.subn(r"\1wire\2%s;" % port, body, count=1)
        if count != 1:
            sys.exit("port %s of %s is not declared as an output" % (port, top))

    return text[:header.start()] + new_header + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True, help="output to remove, repeatable")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    with open(args.output, "w") as target:
        target.write(strip_outputs(text, args.top, args.port))


if __name__ == "__main__":
    main()
