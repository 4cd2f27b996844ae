#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_liberty.py  Liberty view against its level's own port timing
# ----------------------------------------------------------------------------
"""Compare the worst setup and hold slack of each port group, as
flow/handoff/port_slack.tcl wrote it for the level's netlist with its
parasitics (design) and for a wrapper around its Liberty view (view).
Every group must be timed on both sides or on neither, and the view's
slack must lie within the tolerance of the design's. Prints
'check_liberty: PASS' or 'check_liberty: FAIL' with the largest
difference."""

import argparse
import csv
import sys


def read(path):
    try:
        with open(path) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        sys.exit(f"check_liberty: {error}")
    table = {}
    for row in rows:
        try:
            table[(row["group"], row["direction"])] = {side: row[f"{side}_ps"] for side in ("setup", "hold")}
        except (KeyError, TypeError):
            sys.exit(f"check_liberty: {path} has a row without group, direction, setup_ps or hold_ps")
    if not table:
        sys.exit(f"check_liberty: no port group in {path}")
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design")
    parser.add_argument("view")
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("--label", default="")
    parser.add_argument("--not-compared", default="", metavar="GROUP,...",
                        help="groups whose constraint no Liberty arc can carry; printed with --reason on every run")
    parser.add_argument("--reason", default="")
    args = parser.parse_args()
    skipped = [group for group in args.not_compared.split(",") if group]
    if skipped and not args.reason:
        sys.exit("check_liberty: --not-compared needs a --reason")

    design, view = read(args.design), read(args.view)
    findings, worst, timed = [], (0.0, ""), 0
    for key in sorted(set(design) | set(view)):
        group = f"{key[0]} ({key[1]})"
        if key not in design or key not in view:
            findings.append(f"{group} is on one side only")
            continue
        if key[0] in skipped:
            print(f"check_liberty: not compared, {group}: setup {design[key]['setup']} ps in the design, "
                  f"{view[key]['setup']} ps in the view; {args.reason}")
            continue
        for side in ("setup", "hold"):
            ours, theirs = design[key][side], view[key][side]
            if ours == "none" and theirs == "none":
                continue
            if "none" in (ours, theirs):
                findings.append(f"{group} {side}: {ours} in the design, {theirs} in the view")
                continue
            try:
                difference = float(theirs) - float(ours)
            except ValueError:
                sys.exit(f"check_liberty: {group} {side} reads '{ours}' and '{theirs}'")
            timed += 1
            if abs(difference) > abs(worst[0]):
                worst = (difference, f"{group} {side}")
            if abs(difference) > args.tolerance:
                findings.append(f"{group} {side}: {float(ours):+.2f} ps in the design, "
                                f"{float(theirs):+.2f} ps in the view")

    for group in skipped:
        if not any(key[0] == group for key in design):
            findings.append(f"{group}, listed as not compared, is no port group")
    for finding in findings[:20]:
        print(f"check_liberty: {finding}")
    if not timed:
        findings.append("no group is timed")
    verdict = "FAIL" if findings else "PASS"
    print(f"check_liberty: {verdict} {args.label} {timed} slacks, largest difference {worst[0]:+.2f} ps "
          f"at {worst[1] or '-'}, tolerance {args.tolerance:.1f} ps, {len(findings)} findings")
    sys.exit(1 if findings else 0)


if __name__ == "__main__":
    main()
