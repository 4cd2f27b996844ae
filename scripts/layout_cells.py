# ----------------------------------------------------------------------------
# layout_cells.py  Placed cells of a DEF with their LEF classes
# ----------------------------------------------------------------------------
import os
import re

# Cells that count as logic: every core cell but fill, taps and end caps.
NOT_LOGIC = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")


def read_masters(lef_paths):
    """{master: (class, width_um, height_um)} from the LEF files."""
    masters = {}
    for path in lef_paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            body = match.group(2)
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            if not kind or not size:
                raise ValueError(f"{path}: MACRO {match.group(1)} has no CLASS or SIZE")
            masters[match.group(1)] = (" ".join(kind.group(1).split()),
                                       float(size.group(1)), float(size.group(2)))
    return masters


def read_components(def_path):
    """[(instance, master)] of the DEF's COMPONENTS section."""
    components = []
    expected = None
    inside = False
    with open(def_path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                expected = int(words[1])
                inside = True
            elif inside and words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                break
            elif inside and words[0] == "-":
                components.append((words[1], words[2]))
    if expected is None or len(components) != expected:
        raise ValueError(f"{def_path}: read {len(components)} components, header says {expected}")
    return components


def logic_cells(def_path, lef_paths):
    """[(instance, master, area_um2)] of the logic cells; macros are left out."""
    masters = read_masters(lef_paths)
    cells = []
    for instance, master in read_components(def_path):
        if master not in masters:
            raise ValueError(f"{def_path}: {instance} is a {master}, which no LEF defines")
        kind, width, height = masters[master]
        if kind.startswith("BLOCK") or kind.startswith(NOT_LOGIC):
            continue
        cells.append((instance, master, width * height))
    if not cells:
        raise ValueError(f"{def_path}: no logic cells")
    return cells


def stage_of(def_path):
    """Stage name of a DEF, as the flow saves it (8_route for 8_route.def)."""
    return os.path.splitext(os.path.basename(def_path))[0]
