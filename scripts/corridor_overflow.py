#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# corridor_overflow.py  Global-route overflow of pra_top by corridor
# ----------------------------------------------------------------------------
import argparse
import re
import sys
from collections import defaultdict


class CheckError(Exception):
    pass


# ---- inputs ------------------------------------------------------------------------
def read_bank_size(lef_path, master):
    text = open(lef_path).read()
    found = re.search(r"MACRO\s+%s\b(.*?)END\s+%s\b" % (re.escape(master), re.escape(master)), text, re.S)
    if not found:
        raise CheckError(f"{lef_path}: no MACRO {master}")
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", found.group(1))
    if not size:
        raise CheckError(f"{lef_path}: MACRO {master} has no SIZE")
    return float(size.group(1)), float(size.group(2))


def read_banks(def_path, master, size):
    text = open(def_path).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise CheckError(f"{def_path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    die_box = [int(value) / scale for value in die.groups()]
    width, height = size
    banks = []
    pattern = r"-\s+(\S+)\s+%s\s+\+\s+(?:FIXED|PLACED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)" % re.escape(master)
    for name, x, y, orient in re.findall(pattern, text):
        across, up = (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)
        lx, ly = int(x) / scale, int(y) / scale
        banks.append((name.replace("\\", ""), lx, ly, lx + across, ly + up))
    if len(banks) < 2:
        raise CheckError(f"{def_path}: {len(banks)} placed {master} instances, at least 2 needed")
    return die_box, sorted(banks, key=lambda bank: bank[1])


def read_congestion(report_path):
    cells = []
    entry = None
    for number, line in enumerate(open(report_path), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        kind = re.match(r"violation type:\s+(Horizontal|Vertical) congestion$", text)
        comment = re.match(r"comment:\s+capacity:(\d+)\s+usage:(\d+)\s+congestion:(-?\d+)$", text)
        box = re.match(r"bbox = \(\s*([\d.]+),\s*([\d.]+)\)\s+-\s+\(\s*([\d.]+),\s*([\d.]+)\)\s+on Layer\s+\S+$", text)
        if kind:
            if entry is not None:
                raise CheckError(f"{report_path}:{number}: entry without bbox before it")
            entry = {"direction": kind.group(1)[0]}
        elif text.startswith("srcs:") and entry is not None:
            continue
        elif comment and entry is not None:
            entry["capacity"], entry["usage"], entry["overflow"] = (int(value) for value in comment.groups())
        elif box and entry is not None and "usage" in entry:
            x0, y0, x1, y1 = (float(value) for value in box.groups())
            entry["x"], entry["y"] = (x0 + x1) / 2, (y0 + y1) / 2
            cells.append(entry)
            entry = None
        else:
            raise CheckError(f"{report_path}:{number}: line not understood: {text[:60]}")
    if entry is not None:
        raise CheckError(f"{report_path}: last entry is cut short")
    return cells


# ---- regions -----------------------------------------------------------------------
# The banks stand in one row. Above the row lies the north corridor and
# below it the south corridor; within the row the widest gap between two
# banks is the spine, and the other gaps are the channels.
def regions(die_box, banks):
    row_ly = min(bank[2] for bank in banks)
    row_uy = max(bank[4] for bank in banks)
    if any(abs(bank[2] - row_ly) > 1e-3 or abs(bank[4] - row_uy) > 1e-3 for bank in banks):
        raise CheckError("banks do not stand in one row")
    gaps = [(left[3], right[1], left[0], right[0]) for left, right in zip(banks, banks[1:])]
    spine = max(range(len(gaps)), key=lambda index: gaps[index][1] - gaps[index][0])
    named = [("north corridor", die_box[0], row_uy, die_box[2], die_box[3]),
             ("south corridor", die_box[0], die_box[1], die_box[2], row_ly),
             ("west end", die_box[0], row_ly, banks[0][1], row_uy),
             ("east end", banks[-1][3], row_ly, die_box[2], row_uy)]
    for index, (lx, ux, left, right) in enumerate(gaps):
        name = "spine" if index == spine else f"channel {left} | {right}"
        named.append((name, lx, row_ly, ux, row_uy))
    for bank in banks:
        named.append((f"over {bank[0]}", bank[1], row_ly, bank[3], row_uy))
    return named


def region_of(named, x, y):
    for name, lx, ly, ux, uy in named:
        if lx <= x < ux and ly <= y < uy:
            return name
    return None


# ---- report ------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Global-route overflow of pra_top by corridor")
    parser.add_argument("--def", dest="def_path", required=True, help="placed or routed DEF of the top")
    parser.add_argument("--lef", required=True, help="abstract LEF of the bank")
    parser.add_argument("--congestion", required=True, help="congestion report of the global route")
    parser.add_argument("--master", default="pra_bank", help="bank master name")
    args = parser.parse_args()

    try:
        size = read_bank_size(args.lef, args.master)
        die_box, banks = read_banks(args.def_path, args.master, size)
        cells = read_congestion(args.congestion)
        named = regions(die_box, banks)
    except (OSError, CheckError) as error:
        print(f"corridor overflow: cannot run: {error}")
        return 1

    totals = {name: defaultdict(int) for name, *_ in named}
    worst = defaultdict(float)
    for cell in cells:
        if cell["overflow"] <= 0:
            continue
        name = region_of(named, cell["x"], cell["y"])
        if name is None:
            print(f"corridor overflow: cannot run: gcell at ({cell['x']:.2f}, {cell['y']:.2f}) lies outside the die")
            return 1
        totals[name][cell["direction"] + "cells"] += 1
        totals[name][cell["direction"] + "overflow"] += cell["overflow"]
        if cell["capacity"] > 0:
            worst[name] = max(worst[name], cell["usage"] / cell["capacity"])
        else:
            worst[name] = float("inf")

    print(f"{'region':<42} {'h gcells':>8} {'h tracks':>8} {'v gcells':>8} {'v tracks':>8} {'worst':>7}")
    failing = []
    for name, *_ in named:
        row = totals[name]
        overflow = row["Hoverflow"] + row["Voverflow"]
        ratio = f"{100 * worst[name]:.0f}%" if overflow else "-"
        print(f"{name:<42} {row['Hcells']:>8} {row['Hoverflow']:>8} {row['Vcells']:>8} {row['Voverflow']:>8} {ratio:>7}")
        if overflow:
            failing.append(name)

    if failing:
        print(f"corridor overflow: FAIL in {len(failing)} regions: {', '.join(failing)}")
        return 1
    print(f"corridor overflow: PASS, no overflow in {len(named)} regions")
    return 0


if __name__ == "__main__":
    sys.exit(main())
