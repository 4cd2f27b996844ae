#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_lef_def.py  Abstract LEF against its level's final DEF
# ----------------------------------------------------------------------------
"""Hold a hand-off LEF abstract to the DEF it was written from: outline,
pin names, directions, sides and layers, supply layers and the metal
layers that the abstract obstructs. Prints one line per finding and
'check_lef_def: PASS' or 'check_lef_def: FAIL'."""

import argparse
import re
import sys

EDGE_TOLERANCE = 0.001


def layer_range(text):
    low, high = re.fullmatch(r"M(\d+)-M(\d+)", text).groups()
    return {f"M{n}" for n in range(int(low), int(high) + 1)}


def read_lef(path, macro):
    size, pins, obstructions = None, {}, set()
    pin, in_obstruction, found = None, False, False
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[:2] == ["MACRO", macro]:
                found = True
            elif not found:
                continue
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = pins.setdefault(words[1], {"direction": None, "use": "SIGNAL", "rects": []})
            elif words[0] == "OBS":
                in_obstruction = True
            elif words[0] == "END" and len(words) == 1 and in_obstruction:
                in_obstruction = False
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                break
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] in pins:
                pin = None
            elif words[0] == "LAYER":
                layer = words[1]
                if in_obstruction:
                    obstructions.add(layer)
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "RECT" and pin is not None and not in_obstruction:
                pin["rects"].append((layer, *map(float, words[1:5])))
    if not found or size is None:
        sys.exit(f"check_lef_def: no MACRO {macro} with a SIZE in {path}")
    return size, pins, obstructions


def read_def(path):
    units, die, pins = None, None, {}
    in_pins, pin = False, None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                die = numbers
            elif line.startswith("PINS"):
                in_pins = True
            elif line.startswith("END PINS"):
                break
            elif in_pins:
                words = line.split()
                if words[:1] == ["-"]:
                    pin = pins.setdefault(words[1], {"direction": None, "use": "SIGNAL", "shapes": [], "at": None})
                    words = words[2:]
                if pin is None:
                    continue
                for key in ("DIRECTION", "USE"):
                    if key in words:
                        pin[key.lower()] = words[words.index(key) + 1]
                if "LAYER" in words:
                    at = words.index("LAYER")
                    x1, y1, x2, y2 = (float(n) for n in re.findall(r"-?\d+", " ".join(words[at + 2:])))
                    pin["shapes"].append((words[at + 1], x1, y1, x2, y2))
                for key in ("PLACED", "FIXED", "COVER"):
                    if key in words:
                        at = words.index(key)
                        pin["at"] = (float(words[at + 2]), float(words[at + 3]), words[at + 5])
    if units is None or die is None or not pins:
        sys.exit(f"check_lef_def: no units, die area or pins in {path}")
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    placed = {}
    for name, pin in pins.items():
        if pin["at"] is None:
            sys.exit(f"check_lef_def: pin {name} has no location in {path}")
        x, y, orient = pin["at"]
        if orient != "N":
            sys.exit(f"check_lef_def: pin {name} has orientation {orient}, which this check does not read")
        rects = [(layer, (x + x1 - die[0]) / units, (y + y1 - die[1]) / units,
                  (x + x2 - die[0]) / units, (y + y2 - die[1]) / units)
                 for layer, x1, y1, x2, y2 in pin["shapes"]]
        placed[name] = {"direction": pin["direction"], "use": pin["use"], "rects": rects}
    return (width, height), placed


def sides(rects, size):
    width, height = size
    found = set()
    for _, x1, y1, x2, y2 in rects:
        if abs(x1) < EDGE_TOLERANCE:
            found.add("west")
        if abs(x2 - width) < EDGE_TOLERANCE:
            found.add("east")
        if abs(y1) < EDGE_TOLERANCE:
            found.add("south")
        if abs(y2 - height) < EDGE_TOLERANCE:
            found.add("north")
    return found or {"inside"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("def_file")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--obstruct", required=True, help="metal layers obstructed whole, as M1-M7")
    parser.add_argument("--supply", required=True, help="layers of the supply pins, as M8-M9")
    args = parser.parse_args()

    lef_size, lef_pins, lef_obstructions = read_lef(args.lef, args.macro)
    def_size, def_pins = read_def(args.def_file)
    findings = []

    if any(abs(a - b) > EDGE_TOLERANCE for a, b in zip(lef_size, def_size)):
        findings.append(f"size {lef_size[0]} x {lef_size[1]} in the LEF, {def_size[0]} x {def_size[1]} in the DEF")

    for name in sorted(set(def_pins) - set(lef_pins)):
        findings.append(f"pin {name} is in the DEF only")
    for name in sorted(set(lef_pins) - set(def_pins)):
        findings.append(f"pin {name} is in the LEF only")

    supply_layers = layer_range(args.supply)
    signals = 0
    for name in sorted(set(lef_pins) & set(def_pins)):
        lef, design = lef_pins[name], def_pins[name]
        if lef["direction"] != design["direction"]:
            findings.append(f"pin {name} is {lef['direction']} in the LEF, {design['direction']} in the DEF")
        if lef["use"] != design["use"]:
            findings.append(f"pin {name} is used as {lef['use']} in the LEF, {design['use']} in the DEF")
        lef_layers = {rect[0] for rect in lef["rects"]}
        def_layers = {rect[0] for rect in design["rects"]}
        if design["use"] in ("POWER", "GROUND"):
            if not def_layers <= lef_layers or not lef_layers <= supply_layers:
                findings.append(f"supply pin {name} on {sorted(lef_layers)} in the LEF, {sorted(def_layers)} "
                                f"in the DEF, {args.supply} expected")
            continue
        signals += 1
        if lef_layers != def_layers:
            findings.append(f"pin {name} on {sorted(lef_layers)} in the LEF, {sorted(def_layers)} in the DEF")
        lef_sides, def_sides = sides(lef["rects"], lef_size), sides(design["rects"], def_size)
        if lef_sides != def_sides:
            findings.append(f"pin {name} on the {'/'.join(sorted(lef_sides))} side in the LEF, "
                            f"{'/'.join(sorted(def_sides))} in the DEF")

    metals = {layer for layer in lef_obstructions if re.fullmatch(r"M\d+", layer)}
    if metals != layer_range(args.obstruct):
        findings.append(f"obstructions on {sorted(metals)}, {args.obstruct} expected")

    for finding in findings:
        print(f"check_lef_def: {finding}")
    verdict = "FAIL" if findings else "PASS"
    supplies = sum(pin["use"] in ("POWER", "GROUND") for pin in lef_pins.values())
    print(f"check_lef_def: {verdict} {args.macro}, {signals} signal and {supplies} supply pins compared, "
          f"{len(findings)} findings")
    sys.exit(1 if findings else 0)


if __name__ == "__main__":
    main()
