#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_hold_buffers.py  Hold buffer area against the block's cell area
# ----------------------------------------------------------------------------
import argparse
import re
import subprocess
import sys

from layout_cells import logic_cells, stage_of

# The requirements' limit: hold buffers under 8% of the cell area.
HOLD_LIMIT_PCT = 8.0

# Hold repair names each buffer it adds hold<N>; later sizing keeps the name.
HOLD_NAME = re.compile(r"hold\d+")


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
        sys.exit(f"check_hold_buffers: FAIL {error}")

    total = sum(area for _, _, area in cells)
    hold = [cell for cell in cells if HOLD_NAME.fullmatch(cell[0])]
    for instance, master, _ in hold:
        if not master.startswith(("BUF", "HB")):
            sys.exit(f"check_hold_buffers: FAIL {instance} is a {master}, not a buffer")
    hold_area = sum(area for _, _, area in hold)

    share = 100.0 * hold_area / total
    passed = share < HOLD_LIMIT_PCT
    verdict = "PASS" if passed else "FAIL"
    print(f"check_hold_buffers: {verdict} hold_buffer_share {share:.2f}% ({len(hold)} buffers, "
          f"{hold_area:.1f} of {total:.1f} um2; limit under {HOLD_LIMIT_PCT:.0f}%)")
    if args.record:
        row = [args.design, "hold_buffer_share_pct", f"{share:.2f}", str(HOLD_LIMIT_PCT),
               stage_of(args.def_file), verdict]
        subprocess.run([sys.executable, "scripts/record_figure.py", args.record, *row], check=True)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
