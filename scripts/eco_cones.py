#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_cones.py  Fan-in cones of changed registers for a functional ECO
# ----------------------------------------------------------------------------
"""Reads the synthesized netlist of the patched RTL and writes, for every
register that matches a pattern of the register list, the combinational
cone that drives its D pin, down to register outputs and ports. The layout
script copies these cells into the routed database and sweeps the old cone.

Output lines, tab separated:
    cell   NAME MASTER
    pin    NAME PIN NET
    drive  REGISTER NET
where NET is new:NAME for a net driven inside the cones, or
leaf:INSTANCE:PIN for the output of a register that the layout already has.
"""

import argparse
import fnmatch
import re
import sys

IDENT = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"
INST_RE = re.compile(r"^\s*(\w+)\s+(" + IDENT + r")\s*\(\s*$")
PIN_RE = re.compile(r"^\s*\.(\w+)\s*\((.*)\)\s*,?\s*$")


def fail(message):
    print(f"eco_cones: FAIL {message}")
    sys.exit(1)


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_directions(lef_files):
    """Pin directions of every macro in the LEF files."""
    directions = {}
    macro = pin = None
    for path in lef_files:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def read_netlist(path):
    """Instances of a flat structural netlist: name -> (master, {pin: net})."""
    instances = {}
    current = None
    with open(path) as netlist:
        for number, line in enumerate(netlist, 1):
            if current is None:
                match = INST_RE.match(line)
                if match and match.group(1) not in ("module", "input", "output", "wire"):
                    current = clean(match.group(2))
                    instances[current] = (match.group(1), {})
                continue
            if line.strip() == ");":
                current = None
                continue
            match = PIN_RE.match(line)
            if not match:
                fail(f"{path}:{number}: unread line in {current}: {line.strip()}")
            instances[current][1][match.group(1)] = match.group(2).strip()
    return instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--registers", required=True, help="file of register name patterns")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    directions = read_directions(args.lef)
    instances = read_netlist(args.netlist)

    with open(args.registers) as listing:
        patterns = [line.split("#")[0].strip() for line in listing]
    patterns = [pattern for pattern in patterns if pattern]

    # drivers and register test
    driver = {}
    for name, (master, pins) in instances.items():
        if master not in directions:
            continue
        for pin, net in pins.items():
            if directions[master].get(pin) == "OUTPUT" and net:
                driver[net] = (name, pin)

    def sequential(master):
        return master.startswith(("DFF", "SDF", "ICG", "DHL", "DLL")) or master not in directions

    registers = sorted(name for name, (master, _) in instances.items()
                       if sequential(master) and master in directions
                       and any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns))
    for pattern in patterns:
        if not any(fnmatch.fnmatchcase(name, pattern) for name in registers):
            fail(f"no register matches {pattern}")

    # cones, from each D pin down to register outputs
    cells = {}
    leaves = {}

    def token(net):
        if net not in driver:
            fail(f"net {net} has no driver in the netlist (a port or a constant), not handled")
        source, pin = driver[net]
        master = instances[source][0]
        if sequential(master):
            leaves[net] = f"leaf:{source}:{pin}"
            return leaves[net]
        stack = [source]
        while stack:
            name = stack.pop()
            if name in cells:
                continue
            cells[name] = instances[name][0]
            for cell_pin, cell_net in instances[name][1].items():
                if directions[cells[name]].get(cell_pin) != "INPUT":
                    continue
                if cell_net not in driver:
                    fail(f"{name}/{cell_pin} is on {cell_net}, which has no driver in the netlist")
                upstream, upstream_pin = driver[cell_net]
                if sequential(instances[upstream][0]):
                    leaves[cell_net] = f"leaf:{upstream}:{upstream_pin}"
                else:
                    stack.append(upstream)
        return f"new:{net}"

    drives = []
    for register in registers:
        net = instances[register][1].get("D")
        if not net:
            fail(f"register {register} has no D pin")
        drives.append((register, token(net)))

    with open(args.out, "w") as out:
        out.write(f"# written by scripts/eco_cones.py from {args.netlist}\n")
        for name in sorted(cells):
            out.write(f"cell\t{name}\t{cells[name]}\n")
        for name in sorted(cells):
            for pin, net in sorted(instances[name][1].items()):
                if net in leaves:
                    out.write(f"pin\t{name}\t{pin}\t{leaves[net]}\n")
                elif net:
                    out.write(f"pin\t{name}\t{pin}\tnew:{net}\n")
        for register, net in drives:
            out.write(f"drive\t{register}\t{net}\n")

    print(f"eco_cones: {len(registers)} registers, {len(cells)} cells in their cones, "
          f"{len(leaves)} register outputs at the edge")


if __name__ == "__main__":
    main()
