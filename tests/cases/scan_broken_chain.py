#!/usr/bin/env python3
"""Copy a stitched netlist with one SI pin moved, so that one chain skips a flop."""

import argparse
import re
import sys
from pathlib import Path


def instance_span(text, name):
    escaped = "\\" + name + " " if re.search(r"[^\w]", name) else name
    start = text.find(f" {escaped} (")
    if start < 0:
        sys.exit(f"break chain: {name} is not in the netlist")
    return start, text.index(";", start)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    members = [line.split()[2] for line in Path(arguments.chains).read_text().splitlines()
               if line.strip() and not line.startswith("#") and int(line.split()[0]) == arguments.chain]
    if len(members) < 4:
        sys.exit(f"break chain: chain {arguments.chain} has {len(members)} flops")
    position = len(members) // 2
    text = Path(arguments.netlist).read_text()

    # The flop at position takes the SI net of its predecessor
    start, end = instance_span(text, members[position - 1])
    skipped_si = re.search(r"\.SI\(\s*([^)]*?)\s*\)", text[start:end]).group(1)
    start, end = instance_span(text, members[position])
    statement = text[start:end]
    broken, count = re.subn(r"\.SI\(\s*[^)]*?\s*\)", f".SI({skipped_si} )", statement)
    if count != 1:
        sys.exit(f"break chain: {members[position]} has {count} SI pins")
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text(text[:start] + broken + text[end:])
    print(f"break chain: chain {arguments.chain} position {position} ({members[position]}) "
          f"now skips {members[position - 1]}")


if __name__ == "__main__":
    main()
