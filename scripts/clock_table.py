#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# clock_table.py  Clock insertion, skew and boundary slack by instance
# ----------------------------------------------------------------------------
"""Builds the per-instance clock table from the flat timing runs and holds
it to the specification's insertion and skew limits."""

import argparse
import csv
import math
import pathlib
import re
import sys

SCENES = ("func_slow", "func_fast", "shift_slow", "shift_fast")
CAPTURE_SCENES = ("capture_slow", "capture_fast")
COLUMNS = ("instance", "sinks", "early_min_ps", "late_max_ps", "middle_min_ps",
           "middle_mean_ps", "middle_max_ps", "hold_ps")
BOUNDARY_COLUMNS = ("instance", "group", "check", "slack_ps", "startpoint", "endpoint",
                    "launch_ps", "capture_ps")
DOMAIN_COLUMNS = ("domain", "registers", "early_min_ps", "late_max_ps", "middle_min_ps",
                  "middle_mean_ps", "middle_max_ps")
CROSSINGS = (("core_ring", "core to ring"), ("ring_core", "ring to core"))
INSERTION_LIMIT_PS = 595.0
SKEW_LIMIT_PS = 100.0
HOLD_WATCH_PS = 10.0

GROUPS = ("probe", "commit", "control", "scan_in", "result", "status", "scan_out")
DIRECTIONS = (("in", ("probe", "commit", "control"), "spine to bank"),
              ("out", ("result", "status"), "bank to spine"))
CHECKS = ("setup", "hold")


def fail(message):
    sys.exit(f"clock_table: FAIL {message}")


def read_scene(folder, scene):
    path = folder / f"clocks.{scene}.tsv"
    if not path.is_file():
        fail(f"no {path}")
    with path.open() as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or tuple(rows[0].keys()) != COLUMNS:
        fail(f"{path} lacks the columns {', '.join(COLUMNS)}")
    table = {row["instance"]: row for row in rows}
    banks = [name for name in table if name != "spine"]
    if "spine" not in table or len(banks) < 2:
        fail(f"{path} holds {len(banks)} banks and "
             f"{'a' if 'spine' in table else 'no'} spine row, not the banks and the spine")
    return table


# A group without a path is written as "none". Every group must have paths
# in func and capture; in shift the gated flops get no clock edge, so a
# group can be left without one and is shown as such.
def read_boundary(folder, scene, banks):
    path = folder / f"boundary.{scene}.tsv"
    if not path.is_file():
        fail(f"no {path}")
    with path.open() as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or tuple(rows[0].keys()) != BOUNDARY_COLUMNS:
        fail(f"{path} lacks the columns {', '.join(BOUNDARY_COLUMNS)}")
    found = {}
    for row in rows:
        key = (row["instance"], row["group"], row["check"])
        if key in found or row["group"] not in GROUPS or row["check"] not in CHECKS:
            fail(f"{path} has an unexpected or repeated row {' '.join(key)}")
        if row["slack_ps"] == "none":
            if not scene.startswith("shift"):
                fail(f"{path} has no {row['check']} path through the {row['group']} pins of {row['instance']}")
            found[key] = None
            continue
        try:
            row["slack"] = float(row["slack_ps"])
            row["launch"] = float(row["launch_ps"]) if row["launch_ps"] != "-" else math.nan
            row["capture"] = float(row["capture_ps"])
        except ValueError:
            fail(f"{path} has an unreadable row {' '.join(key)}")
        found[key] = row
    for bank in banks:
        for group in GROUPS:
            for check in CHECKS:
                if (bank, group, check) not in found:
                    fail(f"{path} has no {check} row for the {group} pins of {bank}")
    return found


def read_domains(folder, scene):
    path = folder / f"domains.{scene}.tsv"
    if not path.is_file():
        fail(f"no {path}")
    with path.open() as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or tuple(rows[0].keys()) != DOMAIN_COLUMNS:
        fail(f"{path} lacks the columns {', '.join(DOMAIN_COLUMNS)}")
    table = {row["domain"]: row for row in rows}
    if sorted(table) != ["core", "ring"]:
        fail(f"{path} holds the domains {', '.join(sorted(table))}, not core and ring")
    return table


def read_summary(folder, scene):
    path = folder / f"summary.{scene}.txt"
    if not path.is_file():
        fail(f"no {path}")
    values = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) == 4:
            values[fields[2]] = fields[3]
    crossings = {}
    for key, _ in CROSSINGS:
        for check in CHECKS:
            name = f"{key}_{check}_ps"
            try:
                crossings[(key, check)] = float(values[name])
            except (KeyError, ValueError):
                fail(f"{path} has no figure for {name}")
    return crossings


# Distance of each bank's middle from the middle of the die, where the
# spine and the clock root are. The placement must hold exactly the banks
# of the table, as many as --banks where it is given.
def read_distances(def_path, lef_path, banks, count=None):
    for path in (def_path, lef_path):
        if not path.is_file():
            fail(f"no {path}")
    size = re.search(r"MACRO\s+pra_bank\b.*?SIZE\s+([\d.]+)\s+BY", lef_path.read_text(), re.S)
    text = def_path.read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+-?\d+\s*\)\s*\(\s*(-?\d+)\s+-?\d+\s*\)", text)
    if not size or not units or not die:
        fail(f"no bank size in {lef_path} or no units or die area in {def_path}")
    scale = float(units.group(1))
    middle = (int(die.group(1)) + int(die.group(2))) / 2.0 / scale
    width = float(size.group(1))
    placed = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+pra_bank\s+\+\s+(?:FIXED|PLACED)\s*\(\s*(-?\d+)\s+-?\d+\s*\)",
                             text, re.M):
        name = match.group(1).replace("\\", "")
        placed[name] = int(match.group(2)) / scale + width / 2.0 - middle
    missing = [bank for bank in banks if bank not in placed]
    if missing:
        fail(f"{def_path} places no {', '.join(missing)}")
    components = len(re.findall(r"^\s*-\s+\S+\s+pra_bank\s", text, re.M))
    expected = components if count is None else count
    if len(banks) != expected or components != expected:
        fail(f"the table holds {len(banks)} banks and {def_path} {components}, not {expected}")
    return placed


def number(value):
    return float("nan") if value == "none" else float(value)


def register(name):
    return name.rsplit("/", 1)[0] if "/" in name else name


def slack_text(row):
    return "none" if row is None else f"{row['slack']:.1f}"


def worst(boundary, bank, groups, check):
    rows = [boundary[(bank, group, check)] for group in groups]
    rows = [row for row in rows if row is not None]
    if not rows:
        return None
    return min(rows, key=lambda row: row["slack"])


def clock_row(name, count, slow, fast):
    return "{:<16} {:>6} {:>16.1f} {:>16.1f} {:>8.1f} {:>8.1f}".format(
        name, count, number(fast["early_min_ps"]), number(slow["late_max_ps"]),
        number(slow["middle_max_ps"]) - number(slow["middle_min_ps"]),
        number(fast["middle_max_ps"]) - number(fast["middle_min_ps"]))


CLOCK_HEADER = ("instance", "flops", "insertion min FF", "insertion max SS", "skew SS", "skew FF", "hold SS", "hold FF")


def clock_lines(scenes, names):
    slow, fast = scenes["func_slow"], scenes["func_fast"]
    lines = ["Core clock by instance, functional mode, flat timing with both levels' parasitics (ps)", ""]
    lines.append("{:<16} {:>6} {:>16} {:>16} {:>8} {:>8} {:>8} {:>8} {:>10}".format(*CLOCK_HEADER, "hold shift"))
    for name in names:
        hold_shift = min(number(scenes["shift_slow"][name]["hold_ps"]), number(scenes["shift_fast"][name]["hold_ps"]))
        lines.append(clock_row(name, slow[name]["sinks"], slow[name], fast[name]) + " {:>8.1f} {:>8.1f} {:>10.1f}".format(
            number(slow[name]["hold_ps"]), number(fast[name]["hold_ps"]), hold_shift))
    return lines


# The ring registers are counted in the spine row as well, because the flat
# run sorts sinks by hierarchy and the ring node sits in the spine.
def capture_clock_lines(scenes, domains, names):
    slow, fast = scenes["capture_slow"], scenes["capture_fast"]
    lines = ["", "Scan clock by instance, capture mode, flat timing with both levels' parasitics (ps)", ""]
    lines.append("{:<16} {:>6} {:>16} {:>16} {:>8} {:>8} {:>8} {:>8}".format(*CLOCK_HEADER))
    for name in names:
        lines.append(clock_row(name, slow[name]["sinks"], slow[name], fast[name]) + " {:>8.1f} {:>8.1f}".format(
            number(slow[name]["hold_ps"]), number(fast[name]["hold_ps"])))
    ring_slow, ring_fast = domains["capture_slow"]["ring"], domains["capture_fast"]["ring"]
    lines.append(clock_row("ring domain", ring_slow["registers"], ring_slow, ring_fast) + " {:>8} {:>8}".format("-", "-"))
    lines.append(f"The spine row includes the {ring_slow['registers']} ring domain registers, which are also listed alone.")
    return lines


def boundary_lines(boundaries, banks, distance, modes, width=10):
    lines = []
    mode_width = max(6, *map(len, modes))
    for mode in modes:
        lines += ["", f"Worst boundary slack by instance, {mode} mode, near to far on each side (ps)", ""]
        header = ["instance", "um"]
        for _, _, title in DIRECTIONS:
            tag = "in" if title.startswith("spine") else "out"
            header += [f"{tag} su SS", f"{tag} su FF", f"{tag} ho SS", f"{tag} ho FF"]
        lines.append("{:<16} {:>6}".format(*header[:2]) + "".join(f" {item:>10}" for item in header[2:]))
        for bank in banks:
            cells = []
            for _, groups, _ in DIRECTIONS:
                for check in CHECKS:
                    for corner in ("slow", "fast"):
                        cells.append(slack_text(worst(boundaries[f"{mode}_{corner}"], bank, groups, check)))
            lines.append(f"{bank:<16} {distance[bank]:>6.1f}" + "".join(f" {cell:>10}" for cell in cells))

    lines += ["", "Worst boundary paths; launch and capture are the clock arrivals that the check used (ps)", ""]
    lines.append("{:<{}} {:<6} {:<16} {:<5} {:<6} {:>7} {:<8} {:>7} {:>7}  {}".format(
        "mode", mode_width, "corner", "instance", "dir", "check", "slack", "group", "launch", "capture", "startpoint -> endpoint"))
    for scene in [f"{mode}_{corner}" for mode in modes for corner in ("slow", "fast")]:
        mode, corner = scene.split("_")
        for bank in banks:
            for direction, groups, _ in DIRECTIONS:
                for check in CHECKS:
                    row = worst(boundaries[scene], bank, groups, check)
                    if row is None:
                        lines.append(f"{mode:<{mode_width}} {corner:<6} {bank:<16} {direction:<5} {check:<6} {'none':>7}")
                        continue
                    lines.append("{:<{}} {:<6} {:<16} {:<5} {:<6} {:>7.1f} {:<8} {:>7.1f} {:>7.1f}  {} -> {}".format(
                        mode, mode_width, corner, bank, direction, check, row["slack"], row["group"], row["launch"],
                        row["capture"], register(row["startpoint"]), register(row["endpoint"])))

    lines += ["", "Scan chain pins of each bank, worst slack (ps)", ""]
    header = [title for mode in modes for title in (f"{mode} su SS", f"{mode} ho FF")]
    lines.append("{:<16} {:<9}".format("instance", "pins") + "".join(f" {title:>{width}}" for title in header))
    for bank in banks:
        for group in ("scan_in", "scan_out"):
            cells = [slack_text(boundaries[f"{mode}_{corner}"][(bank, group, check)])
                     for mode in modes for corner, check in (("slow", "setup"), ("fast", "hold"))]
            lines.append(f"{bank:<16} {group:<9}" + "".join(f" {cell:>{width}}" for cell in cells))
    return lines


# ---- limits ------------------------------------------------------------------------
def skew_verdict(table, scene):
    skew = (max(number(row["middle_max_ps"]) for row in table.values())
            - min(number(row["middle_min_ps"]) for row in table.values()))
    means = [number(row["middle_mean_ps"]) for name, row in table.items() if name != "spine"]
    spine = number(table["spine"]["middle_mean_ps"])
    bank_rows = [row for name, row in table.items() if name != "spine"]
    inside = max(number(row["middle_max_ps"]) - number(row["middle_min_ps"]) for row in bank_rows)
    beyond = max(0.0,
                 number(table["spine"]["middle_max_ps"]) - max(number(row["middle_max_ps"]) for row in bank_rows),
                 min(number(row["middle_min_ps"]) for row in bank_rows) - number(table["spine"]["middle_min_ps"]))
    verdict = "PASS" if skew <= SKEW_LIMIT_PS else "FAIL"
    line = (f"clock_table: {verdict} skew across the hierarchy {skew:.1f} ps at {scene} "
            f"(limit {SKEW_LIMIT_PS:.0f}); bank means apart {max(means) - min(means):.1f} ps, "
            f"inside a bank {inside:.1f} ps, spine beyond the bank sinks {beyond:.1f} ps "
            f"(shares 40, 40, 20); bank means {min(means) - spine:+.1f} to {max(means) - spine:+.1f} ps "
            f"off the spine")
    return line, verdict == "FAIL"


# A boundary path with negative slack fails; hold under 10 ps is listed.
def boundary_verdicts(boundaries, banks, scenes):
    lines = []
    failed = False
    for scene in scenes:
        for direction, groups, title in DIRECTIONS + (("scan", ("scan_in", "scan_out"), "scan chain"),):
            for check in CHECKS:
                rows = [(bank, worst(boundaries[scene], bank, groups, check)) for bank in banks]
                rows = [(bank, row) for bank, row in rows if row is not None]
                if not rows:
                    lines.append(f"clock_table: NOTE no {title} {check} path timed at {scene}")
                    continue
                bank, row = min(rows, key=lambda item: item[1]["slack"])
                verdict = "PASS" if row["slack"] >= 0 else "FAIL"
                failed |= verdict == "FAIL"
                watch = " (under 10 ps)" if check == "hold" and 0 <= row["slack"] < HOLD_WATCH_PS else ""
                lines.append(f"clock_table: {verdict} {title} {check} at {scene} worst {row['slack']:+.1f} ps{watch} "
                             f"at {bank} ({row['group']})")
    return lines, failed


# Limits judged in capture
CAPTURE_LIMITS = (
    "Limits in capture. scan_clk at 10,000 ps reaches the core and ring trees together, so every register",
    "captures on one edge. Hold does not depend on the period, so boundary setup and hold, the crossings",
    "between the core and ring domains and the skew across the hierarchy, on which boundary hold rests, are",
    "judged as in func. The skew spans the ring registers, which the spine row counts. Insertion is reported",
    "only, because its 595 ps limit is set for clk at 937.5 MHz and the chip balances scan_clk on the",
    "slice's own figures.",
)


def capture_verdicts(scenes, domains, crossings, boundaries, banks):
    lines = ["", *CAPTURE_LIMITS, ""]
    failed = False
    insertion = max(number(row["late_max_ps"]) for row in scenes["capture_slow"].values())
    lines.append(f"clock_table: NOTE insertion {insertion:.1f} ps, late at SS in capture, reported only "
                 f"(the {INSERTION_LIMIT_PS:.0f} ps limit is that of clk)")
    for scene in CAPTURE_SCENES:
        line, missed = skew_verdict(scenes[scene], scene)
        ring = domains[scene]["ring"]
        lines.append(f"{line}; ring registers {number(ring['middle_min_ps']):.1f} to "
                     f"{number(ring['middle_max_ps']):.1f} ps")
        failed |= missed
    more, missed = boundary_verdicts(boundaries, banks, CAPTURE_SCENES)
    lines += more
    failed |= missed
    for scene in CAPTURE_SCENES:
        for key, title in CROSSINGS:
            for check in CHECKS:
                slack = crossings[scene][(key, check)]
                verdict = "PASS" if slack >= 0 else "FAIL"
                failed |= verdict == "FAIL"
                watch = " (under 10 ps)" if check == "hold" and 0 <= slack < HOLD_WATCH_PS else ""
                lines.append(f"clock_table: {verdict} {title} {check} at {scene} worst {slack:+.1f} ps{watch}")
    return lines, failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--capture", type=pathlib.Path, metavar="FOLDER",
                        help="folder of the capture_slow and capture_fast scenes, added to the table")
    parser.add_argument("--def", dest="def_file", type=pathlib.Path, required=True)
    parser.add_argument("--lef", type=pathlib.Path, required=True)
    parser.add_argument("--banks", type=int, help="bank count, by default that of the placement")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    scenes = {scene: read_scene(args.folder, scene) for scene in SCENES}
    if args.capture:
        scenes.update({scene: read_scene(args.capture, scene) for scene in CAPTURE_SCENES})
    names = sorted(scenes["func_slow"], key=lambda name: (name == "spine", name))
    for scene, table in scenes.items():
        if sorted(table) != sorted(names):
            fail(f"{scene} names other instances than func_slow")
    plain = [name for name in names if name != "spine"]
    offset = read_distances(args.def_file, args.lef, plain, args.banks)
    distance = {bank: abs(value) for bank, value in offset.items()}
    boundaries = {scene: read_boundary(args.folder, scene, plain) for scene in SCENES}
    if args.capture:
        boundaries.update({scene: read_boundary(args.capture, scene, plain) for scene in CAPTURE_SCENES})
        domains = {scene: read_domains(args.capture, scene) for scene in CAPTURE_SCENES}
        crossings = {scene: read_summary(args.capture, scene) for scene in CAPTURE_SCENES}
        for scene in CAPTURE_SCENES:
            sinks = sum(int(row["sinks"]) for row in scenes[scene].values())
            registers = sum(int(row["registers"]) for row in domains[scene].values())
            if sinks != registers:
                fail(f"clocks.{scene}.tsv counts {sinks} registers and domains.{scene}.tsv {registers}")

    # West side first, each side from the spine outwards
    banks = sorted(plain, key=lambda bank: (offset[bank] > 0, distance[bank]))

    lines = clock_lines(scenes, names)
    lines += boundary_lines(boundaries, banks, distance, ("func", "shift"))

    failed = False
    slow = scenes["func_slow"]
    lines.append("")
    insertion = max(number(row["late_max_ps"]) for row in slow.values())
    verdict = "PASS" if insertion <= INSERTION_LIMIT_PS else "FAIL"
    failed |= verdict == "FAIL"
    lines.append(f"clock_table: {verdict} insertion {insertion:.1f} ps, late at SS (limit {INSERTION_LIMIT_PS:.0f})")
    for scene in ("func_slow", "func_fast"):
        line, missed = skew_verdict(scenes[scene], scene)
        lines.append(line)
        failed |= missed
    more, missed = boundary_verdicts(boundaries, banks, SCENES)
    lines += more
    failed |= missed

    # ---- capture -------------------------------------------------------------------------
    if args.capture:
        lines += capture_clock_lines(scenes, domains, names)
        lines += boundary_lines(boundaries, banks, distance, ("capture",), width=13)
        more, missed = capture_verdicts(scenes, domains, crossings, boundaries, banks)
        lines += more
        failed |= missed

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
