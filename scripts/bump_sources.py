#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bump_sources.py  Sign-off feed points from the floorplan's bump files
# ----------------------------------------------------------------------------
"""Prints the [power] sources of a sign-off configuration from the bump
files that the floorplan writes (x, y, pad size, voltage per line). Each
bump becomes nine feed points 2 um apart along its M9 strap, over the
length of its pad."""
import argparse
import csv
import sys
import textwrap

POINTS = 9
STEP_UM = 2.0


def feed_points(path):
    points = []
    with open(path, newline="") as handle:
        for number, row in enumerate(csv.reader(handle), 1):
            if len(row) != 4:
                sys.exit(f"bump_sources: {path}:{number}: expected 4 fields, got {len(row)}")
            x, y = float(row[0]), float(row[1])
            for step in range(POINTS):
                offset = (step - (POINTS - 1) / 2) * STEP_UM
                points.append(f'["M9", {x:.1f}, {y + offset:.1f}]')
    if not points:
        sys.exit(f"bump_sources: {path} holds no bump")
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("vdd", help="bumps_VDD.csv of the floorplan")
    parser.add_argument("vss", help="bumps_VSS.csv of the floorplan")
    args = parser.parse_args()
    for net, path in (("VDD", args.vdd), ("VSS", args.vss)):
        body = textwrap.fill(", ".join(feed_points(path)), width=96,
                             initial_indent="    ", subsequent_indent="    ")
        print(f"sources.{net} = [\n{body}\n]")


if __name__ == "__main__":
    main()
