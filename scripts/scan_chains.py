#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_chains.py  Chain lengths and flop count for the scan flush
# ----------------------------------------------------------------------------
import argparse
import re
import sys

STITCH_LINE = re.compile(r"^scan stitch: chain (\d+)(?: \(\w+\))? holds (\d+) flops$")
INSTANCE    = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
FLOP_CELL   = re.compile(r"^(DFF|SDF|ASYNC_DFF)\w*_ASAP7_75t_(R|L|SL)$")
MODULE      = re.compile(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)")

# The PDK has cell models for the regular threshold flavour only, so the
# simulated copy of the netlist names the regular twin of every cell.
FLAVOUR     = re.compile(r"(_ASAP7_75t_)(L|SL)\b")


def fail(message):
    print(f"scan_chains: {message}", file=sys.stderr)
    sys.exit(1)


def chain_lengths(report, chains, given=None):
    lengths = dict(given or {})
    with open(report) as lines:
        for line in lines:
            match = STITCH_LINE.match(line.strip())
            if match:
                chain, length = int(match.group(1)), int(match.group(2))
                if chain in lengths:
                    fail(f"{report} reports chain {chain} twice, or a block holds it")
                lengths[chain] = length
    missing = [chain for chain in range(chains) if chain not in lengths]
    if missing or len(lengths) != chains:
        fail(f"{report} reports chains {sorted(lengths)}, expected 0 to {chains - 1}")
    return [lengths[chain] for chain in range(chains)]


# Flops of a netlist, and its instances of the cell named by block
def count_flops(netlist, netlist_out, mode="w", block=None):
    flops, instances = 0, 0
    with open(netlist) as source, open(netlist_out, mode) as copy:
        for line in source:
            match = INSTANCE.match(line)
            if match and FLOP_CELL.match(match.group(1)):
                flops += 1
            elif match and match.group(1) == block:
                instances += 1
            copy.write(FLAVOUR.sub(r"\1R", line))
    return flops, instances


def module_name(netlist):
    with open(netlist) as lines:
        for line in lines:
            match = MODULE.match(line)
            if match:
                return match.group(1)
    fail(f"{netlist} defines no module")


def main():
    parser = argparse.ArgumentParser(description="Chain lengths for the scan flush, checked against the flop count")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True, help="log of the stitch step")
    parser.add_argument("--chains", required=True, type=int)
    parser.add_argument("--netlist-out", required=True)
    parser.add_argument("--args-out", required=True)
    parser.add_argument("--block", nargs=4, metavar=("NETLIST", "REPORT", "CHAINS", "COPIES"),
                        help="hardened block whose chains run through every copy in turn")
    options = parser.parse_args()

    # a block's chain c runs through each copy, as chain c of the design,
    # and the design must hold exactly that many copies
    block_lengths, block_flops, block = {}, 0, None
    if options.block:
        block_netlist, block_report, block_chains, copies = options.block
        block_chains, copies = int(block_chains), int(copies)
        if copies < 1:
            fail("a block needs at least one copy")
        each = chain_lengths(block_report, block_chains)
        block_lengths = {chain: copies * length for chain, length in enumerate(each)}
        block = module_name(block_netlist)
        block_flops = copies * count_flops(block_netlist, options.netlist_out)[0]
        print(f"scan_chains: block of {block_flops // copies} flops in {copies} copies")

    lengths = chain_lengths(options.report, options.chains, block_lengths)
    flops, instances = count_flops(options.netlist, options.netlist_out, "a" if options.block else "w", block)
    flops += block_flops
    if block and instances != copies:
        fail(f"{options.netlist} holds {instances} instances of {block}, not {copies}")

    for chain, length in enumerate(lengths):
        print(f"scan_chains: chain {chain}  {length:6d} flops")
    print(f"scan_chains: sum      {sum(lengths):6d} flops, netlist {flops} flops")

    if min(lengths) < 1:
        fail("a chain holds no flop")
    if sum(lengths) != flops:
        fail(f"chains hold {sum(lengths)} flops, the netlist has {flops}")

    with open(options.args_out, "w") as args:
        args.write(f"+chains={options.chains}\n")
        for chain, length in enumerate(lengths):
            args.write(f"+length{chain}={length}\n")


if __name__ == "__main__":
    main()
