#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# functional_as_shift.py  Functional view passed off as the shift view
# ----------------------------------------------------------------------------
"""Write a copy of a functional Liberty view under the library name of the
shift view, as a view written from the functional constraints would be.
Its arcs hang on clk and ring_clk, while in shift every register runs on
scan_clk. The Liberty check of shift mode must fail on it."""

import re
import sys
from pathlib import Path

functional_path, out_path = sys.argv[1:3]
library = Path(out_path).stem
text, count = re.subn(r"^library \(\w+\)", f"library ({library})", Path(functional_path).read_text(),
                      count=1, flags=re.M)
if not count:
    sys.exit(f"functional_as_shift: no library group in {functional_path}")
if 'related_pin : "scan_clk"' in text:
    sys.exit(f"functional_as_shift: {functional_path} already has arcs on scan_clk")
Path(out_path).write_text(text)
print(f"functional_as_shift: {functional_path} written as library {library}")
