#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# view_wrapper.py  Wrapper netlist around one level's timing view
# ----------------------------------------------------------------------------
"""Write a module NAME_view with the ports of module NAME in a netlist, and
one instance of NAME inside it, so that the Liberty view of NAME is timed
with the level's own port names."""

import argparse
import re
import sys
from pathlib import Path

DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([\w\\.\[\]$]+)\s*;")


def ports(netlist, module):
    found, inside = [], False
    with open(netlist) as handle:
        for line in handle:
            if not inside:
                inside = re.match(rf"^\s*module\s+{re.escape(module)}\s*\(", line) is not None
                continue
            if re.match(r"^\s*(endmodule|wire|\w+\s+[\w\\]+\s*\()", line) and not DECLARATION.match(line):
                if found:
                    break
            match = DECLARATION.match(line)
            if match:
                found.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("module")
    parser.add_argument("out", type=Path)
    args = parser.parse_args()

    found = ports(args.netlist, args.module)
    if not found:
        sys.exit(f"view_wrapper: no ports of module {args.module} in {args.netlist}")
    names = [name for _, _, name in found]
    lines = [f"module {args.module}_view ({', '.join(names)});"]
    lines += [f"  {kind} {width + ' ' if width else ''}{name};" for kind, width, name in found]
    lines.append(f"  {args.module} u_view ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    args.out.write_text("\n".join(lines) + "\n")
    print(f"view_wrapper: {len(found)} ports of {args.module}")


if __name__ == "__main__":
    main()
