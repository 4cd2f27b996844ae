#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cross_chains.py  Netlist with two scan chains crossed
# ----------------------------------------------------------------------------
# The flops halfway along two chains (0 and 1 unless named) swap their scan
# inputs. Both chains keep their lengths, so only the patterns that differ
# from chain to chain can show the fault.

import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);",
                      re.DOTALL | re.MULTILINE)
PIN      = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
BUFFER   = re.compile(r"^(BUF|INV)\w*_ASAP7_75t_\w+$")


def trace(loads, pins, start, stop):
    # flops from the scan input to the scan output net, through buffers
    chain = []
    net = start
    while net != stop:
        pending, next_flops, reached_end = [net], [], False
        while pending:
            current = pending.pop()
            reached_end |= current == stop
            for name, pin in loads.get(current, []):
                if pin == "SI":
                    next_flops.append(name)
                elif pin == "A" and BUFFER.match(pins[name][0]):
                    pending.append(pins[name][1]["Y"])
        if reached_end and not next_flops:
            break
        if len(next_flops) != 1:
            sys.exit(f"cross_chains: {len(next_flops)} scan inputs load {net}")
        chain.append(next_flops[0])
        net = pins[next_flops[0]][1]["QN"]
    return chain


def main():
    netlist_in, netlist_out = sys.argv[1], sys.argv[2]
    crossed = tuple(int(chain) for chain in sys.argv[3:5]) or (0, 1)
    text = open(netlist_in).read()

    pins, loads = {}, {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        connections = dict(PIN.findall(body))
        pins[name] = (cell, connections)
        for pin, net in connections.items():
            loads.setdefault(net, []).append((name, pin))

    outputs = dict(re.findall(r"^\s*assign\s+(scan_out\[\d\])\s*=\s*(\S+)\s*;", text, re.MULTILINE))
    chains = [trace(loads, pins, f"scan_in[{k}]", outputs[f"scan_out[{k}]"]) for k in crossed]
    position = min(len(chains[0]), len(chains[1])) // 2
    flops = [chains[0][position], chains[1][position]]
    nets = [pins[flop][1]["SI"] for flop in flops]

    # rewrite the two SI connections in place
    for match in reversed(list(INSTANCE.finditer(text))):
        name = match.group(2)
        if name not in flops:
            continue
        other = nets[1 - flops.index(name)]
        body = re.sub(r"\.SI\(\s*[^()]*?\s*\)", lambda _: f".SI({other} )", match.group(3))
        text = text[:match.start(3)] + body + text[match.end(3):]

    open(netlist_out, "w").write(text)
    print(f"cross_chains: chains of {len(chains[0])} and {len(chains[1])} flops, "
          f"scan inputs of {flops[0]} and {flops[1]} swapped at position {position}")


if __name__ == "__main__":
    main()
