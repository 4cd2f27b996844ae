#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# record_figure.py  Keep one figure row of a check in a table
# ----------------------------------------------------------------------------
import csv
import fcntl
import os
import sys

HEADER = ["design", "figure", "value", "limit", "stage", "verdict"]


def main():
    if len(sys.argv) != 8:
        sys.exit("usage: record_figure.py TABLE DESIGN FIGURE VALUE LIMIT STAGE VERDICT")
    table, design, figure, value, limit, stage, verdict = sys.argv[1:]

    # Both speed grades' checks may write the table at once.
    lock = open(table + ".lock", "w")
    fcntl.flock(lock, fcntl.LOCK_EX)
    rows = []
    if os.path.exists(table):
        with open(table, newline="") as handle:
            rows = [row for row in csv.DictReader(handle, delimiter="\t")
                    if (row["design"], row["figure"]) != (design, figure)]
    rows.append(dict(zip(HEADER, [design, figure, value, limit, stage, verdict])))
    rows.sort(key=lambda row: (row["design"], row["figure"]))
    with open(table, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=HEADER, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


if __name__ == "__main__":
    main()
