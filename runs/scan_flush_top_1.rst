scan_flush_top_1: scan shift through the routed top
===================================================

1. Run
------

The six chains of the routed top were flushed in ``shift`` mode by the
simulator (``make scan-flush-top``, 28 s, on commit 316d599 with the layout
rebuilt from it). The top's netlist of 8_route was simulated with the routed
bank's netlist standing in for each of the eight copies, so chains 0 to 3
run through chain 0 to 3 of every bank in turn, as the RTL wires them.
Three segments were shifted through each chain: a single one, an
alternating pattern and a pseudo-random sequence that differs by chain.

::

  scan_chains: block of 1809 flops in 8 copies
  scan_chains: sum       21050 flops, netlist 21050 flops
  scan_flush: chain 4  length 6466  single one out after 6466 shifts  19447 bits compared     0 mismatches
  scan_flush: chain 5  length  112  single one out after  112 shifts  25801 bits compared     0 mismatches
  scan_flush: PASS, 6 chains flushed

2. Results
----------

The chain lengths are given in the following table. Every flop of the
netlist lies on a chain, and every chain returned its patterns without a
mismatch.

=======  ==============================  ======  ==========
Chain    Clock in func                   Flops   Mismatches
=======  ==============================  ======  ==========
0        clk (banks)                     3,624   0
1        clk (banks)                     3,624   0
2        clk (banks)                     3,624   0
3        clk (banks)                     3,600   0
4        clk (spine)                     6,466   0
5        ring_clk (spine)                112     0
=======  ==============================  ======  ==========

3. Planted fault
----------------

With the scan inputs of the flops halfway along chains 4 and 5 swapped
(``make scan-flush-top-bad``), the flush failed as it must, with 3,251
mismatches on each of the two chains.

4. Not checked
--------------

The flush shifts only. Capture through the functional logic is not
simulated, and the netlists carry no cell delays.
