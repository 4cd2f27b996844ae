#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# view_sdc.py  Mode constraints without drivers, for timing views
# ----------------------------------------------------------------------------
"""Copy a mode's SDC and the project SDC files it sources into a folder,
leaving out every set_driving_cell command, and point each source command
at the copy. write_timing_model would fold the driver into every arc."""

import argparse
import re
import sys
from pathlib import Path

SOURCE = re.compile(r"^(\s*source\s+)(\S+)(.*)$")


def command_lines(text):
    """Lines joined over backslash continuations, as (first line, text)."""
    joined, pending = [], ""
    for line in text.splitlines():
        if line.rstrip().endswith("\\"):
            pending += line.rstrip()[:-1] + " "
            continue
        joined.append(pending + line)
        pending = ""
    if pending:
        joined.append(pending)
    return joined


def rewrite(path, out_dir, dropped):
    lines = []
    for line in command_lines(path.read_text()):
        if line.split()[:1] == ["set_driving_cell"]:
            dropped.append(f"{path}: {line.strip()}")
            lines.append(f"# left out for the timing view: {line.strip()}")
            continue
        match = SOURCE.match(line)
        if match and match.group(2).startswith("constraints/"):
            copy = rewrite(Path(match.group(2)), out_dir, dropped)
            line = f"{match.group(1)}{copy}{match.group(3)}"
        lines.append(line)
    copy = out_dir / path.name
    copy.write_text("\n".join(lines) + "\n")
    return copy


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdc", type=Path)
    parser.add_argument("out_dir", type=Path)
    args = parser.parse_args()

    args.out_dir.mkdir(parents=True, exist_ok=True)
    dropped = []
    copy = rewrite(args.sdc, args.out_dir, dropped)
    if not dropped:
        sys.exit(f"view_sdc: no set_driving_cell under {args.sdc}; the view needs none left out")
    for line in dropped:
        print(f"view_sdc: {line}")
    print(f"view_sdc: wrote {copy}")


if __name__ == "__main__":
    main()
