#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_vt_mix.py  Share of SLVT cells in a placed block
# ----------------------------------------------------------------------------
import argparse
import re
import subprocess
import sys

from layout_cells import logic_cells, stage_of

# The requirements' Vt mix: SLVT at most 35% of the cells.
SLVT_LIMIT_PCT = 35.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--record", help="table that keeps the figure")
    parser.add_argument("--design", default="pra_bank")
    args = parser.parse_args()

    try:
        cells = logic_cells(args.def_file, args.lefs)
    except (OSError, ValueError) as error:
        sys.exit(f"check_vt_mix: FAIL {error}")

    flavours = {"R": 0, "L": 0, "SL": 0}
    for instance, master, _ in cells:
        match = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
        if not match:
            sys.exit(f"check_vt_mix: FAIL {instance} is a {master}, of no known flavour")
        flavours[match.group(1)] += 1

    share = 100.0 * flavours["SL"] / len(cells)
    passed = share <= SLVT_LIMIT_PCT
    verdict = "PASS" if passed else "FAIL"
    print(f"check_vt_mix: {verdict} slvt_share {share:.1f}% of {len(cells)} cells "
          f"(RVT {flavours['R']}, LVT {flavours['L']}, SLVT {flavours['SL']}; "
          f"limit {SLVT_LIMIT_PCT:.0f}%)")
    if args.record:
        row = [args.design, "slvt_share_pct", f"{share:.1f}", str(SLVT_LIMIT_PCT),
               stage_of(args.def_file), verdict]
        subprocess.run([sys.executable, "scripts/record_figure.py", args.record, *row], check=True)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
