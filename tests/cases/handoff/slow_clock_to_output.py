#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# slow_clock_to_output.py  Fast view with the slow clock-to-output
# ----------------------------------------------------------------------------
"""Write a copy of a fast Liberty view in which every output pin takes the
slow view's arcs, as a view written with several corners loaded does. The
Liberty check must fail on it."""

import re
import sys


def pins(text):
    """{name: (start, end)} of each pin group of the cell."""
    found = {}
    for match in re.finditer(r'^\s*pin\("([^"]+)"\)\s*\{', text, re.M):
        depth, at = 0, match.end() - 1
        while True:
            depth += {"{": 1, "}": -1}.get(text[at], 0)
            at += 1
            if depth == 0:
                break
        found[match.group(1)] = (match.start(), at)
    return found


fast_path, slow_path, out_path = sys.argv[1:4]
fast, slow = open(fast_path).read(), open(slow_path).read()
slow_pins = pins(slow)
pieces, last, swapped = [], 0, 0
for name, (start, end) in sorted(pins(fast).items(), key=lambda item: item[1][0]):
    if "direction : output" not in fast[start:end]:
        continue
    pieces += [fast[last:start], slow[slow_pins[name][0]:slow_pins[name][1]]]
    last, swapped = end, swapped + 1
pieces.append(fast[last:])
if not swapped:
    sys.exit(f"slow_clock_to_output: no output pin in {fast_path}")
open(out_path, "w").write("".join(pieces))
print(f"slow_clock_to_output: {swapped} output pins of {fast_path} take the arcs of {slow_path}")
