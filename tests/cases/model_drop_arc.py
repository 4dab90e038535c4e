#!/usr/bin/env python3
"""Bad input of the context check: a copy of one timing model with the
setup arc of tx_i[0] taken out."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
pin = text.find('pin("tx_i[0]")')
if pin < 0:
    sys.exit("model_drop_arc: no pin tx_i[0] in " + source)
arc = re.compile(r"\n\s*timing\(\) \{\s*related_pin : \"clk_w\";\s*timing_type : setup_rising;")
match = arc.search(text, pin)
if not match or match.start() > text.find("pin(", pin + 1):
    sys.exit("model_drop_arc: no setup arc on tx_i[0] in " + source)

# The arc ends at the brace that closes its timing group.
depth, at = 0, text.index("{", match.start())
while True:
    if text[at] == "{":
        depth += 1
    elif text[at] == "}":
        depth -= 1
        if depth == 0:
            break
    at += 1
open(target, "w").write(text[:match.start()] + text[at + 1:])
