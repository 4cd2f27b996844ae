#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# clock_table.py  Clock insertion, skew and hold by instance
# ----------------------------------------------------------------------------
"""Builds the per-instance clock table from the flat timing runs and holds
it to the specification's insertion and skew limits."""

import argparse
import csv
import pathlib
import sys

SCENES = ("func_slow", "func_fast", "shift_slow", "shift_fast")
COLUMNS = ("instance", "sinks", "early_min_ps", "late_max_ps", "middle_min_ps",
           "middle_mean_ps", "middle_max_ps", "hold_ps")
INSERTION_LIMIT_PS = 595.0
SKEW_LIMIT_PS = 100.0


def read_scene(folder, scene):
    path = folder / f"clocks.{scene}.tsv"
    if not path.is_file():
        sys.exit(f"clock_table: FAIL no {path}")
    with path.open() as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or tuple(rows[0].keys()) != COLUMNS:
        sys.exit(f"clock_table: FAIL {path} lacks the columns {', '.join(COLUMNS)}")
    table = {row["instance"]: row for row in rows}
    banks = [name for name in table if name != "spine"]
    if "spine" not in table or len(banks) != 8:
        sys.exit(f"clock_table: FAIL {path} holds {len(banks)} banks and "
                 f"{'a' if 'spine' in table else 'no'} spine row, not 8 banks and the spine")
    return table


def number(value):
    return float("nan") if value == "none" else float(value)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    scenes = {scene: read_scene(args.folder, scene) for scene in SCENES}
    names = sorted(scenes["func_slow"], key=lambda name: (name == "spine", name))
    for scene, table in scenes.items():
        if sorted(table) != sorted(names):
            sys.exit(f"clock_table: FAIL {scene} names other instances than func_slow")

    slow, fast = scenes["func_slow"], scenes["func_fast"]
    lines = ["Core clock by instance, functional mode, flat timing with both levels' parasitics (ps)", ""]
    header = ("instance", "flops", "insertion min FF", "insertion max SS", "skew SS", "skew FF",
              "hold SS", "hold FF", "hold shift")
    lines.append("{:<16} {:>6} {:>16} {:>16} {:>8} {:>8} {:>8} {:>8} {:>10}".format(*header))
    for name in names:
        hold_shift = min(number(scenes["shift_slow"][name]["hold_ps"]), number(scenes["shift_fast"][name]["hold_ps"]))
        lines.append("{:<16} {:>6} {:>16.1f} {:>16.1f} {:>8.1f} {:>8.1f} {:>8.1f} {:>8.1f} {:>10.1f}".format(
            name, slow[name]["sinks"], number(fast[name]["early_min_ps"]), number(slow[name]["late_max_ps"]),
            number(slow[name]["middle_max_ps"]) - number(slow[name]["middle_min_ps"]),
            number(fast[name]["middle_max_ps"]) - number(fast[name]["middle_min_ps"]),
            number(slow[name]["hold_ps"]), number(fast[name]["hold_ps"]), hold_shift))

    # ---- limits ------------------------------------------------------------------------
    failed = False
    lines.append("")
    insertion = max(number(row["late_max_ps"]) for row in slow.values())
    verdict = "PASS" if insertion <= INSERTION_LIMIT_PS else "FAIL"
    failed |= verdict == "FAIL"
    lines.append(f"clock_table: {verdict} insertion {insertion:.1f} ps, late at SS (limit {INSERTION_LIMIT_PS:.0f})")
    for scene in ("func_slow", "func_fast"):
        table = scenes[scene]
        skew = (max(number(row["middle_max_ps"]) for row in table.values())
                - min(number(row["middle_min_ps"]) for row in table.values()))
        banks = [number(row["middle_mean_ps"]) for name, row in table.items() if name != "spine"]
        spine = number(table["spine"]["middle_mean_ps"])
        verdict = "PASS" if skew <= SKEW_LIMIT_PS else "FAIL"
        failed |= verdict == "FAIL"
        lines.append(f"clock_table: {verdict} skew across the hierarchy {skew:.1f} ps at {scene} "
                     f"(limit {SKEW_LIMIT_PS:.0f}); bank means apart {max(banks) - min(banks):.1f} ps, "
                     f"bank means {min(banks) - spine:+.1f} to {max(banks) - spine:+.1f} ps off the spine")

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
