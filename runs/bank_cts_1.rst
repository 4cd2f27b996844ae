bank_cts_1: clock tree of pra_bank
==================================

1. Run
------

The clock tree was built on the placed bank with the port budgets of
600 ps (``make cts-bank``, about 10 s at 8 threads). The tree uses LVT
buffers from BUFx4 to BUFx12f under a BUFx16f root, with clock wires
estimated on M5. The four SRAM clock pins were taken off the clock net
before the tree and joined to it afterwards. The constraints were then read
again with the tree built, so that the port budgets count from the mean
arrival, and setup was repaired at SS and hold at SS and FF with a margin
of 15 ps.

The builder reported the tree as follows.

::

  [INFO CTS-0901]  Latency 253.9 - 266.5 ps, skew 12.6 ps, largest slew at a register 37.4 ps, wire 10762 um
  clock tree: g_sram\[0\].u_sram.u_ram on clkbuf_sram_0 beside clkbuf_leaf_50_clk
  clock tree: g_sram\[3\].u_sram.u_ram on clkbuf_sram_3 beside clkbuf_leaf_46_clk

The figures before and after the tree are given in the following table.
Slack is on placement estimates with scan_en free, so the setup figure
includes the scan enable paths into the clock gates, which sign-off's
functional mode holds at 0.

========================  ==================  ====================
Figure                    Placed, ideal       Clock tree, repaired
========================  ==================  ====================
Setup WNS, SS             +64.2 ps            +17.4 ps
Setup TNS, SS             0                   0
Hold WNS, SS              +30.3 ps            +17.3 ps
Hold WNS, FF              not timed           +15.1 ps
Hold buffers              0                   546
SLVT share of cells       3.9 %               4.3 %
Utilization               55 %                56 %
========================  ==================  ====================

2. SRAM clock pins
------------------

The SRAM pins were first joined to the leaf net nearest each pin, and two
of them landed behind clock gates. Restricted to ungated nets, two SRAMs
then landed on a net that feeds only clock gates, which the builder clocks
about 120 ps ahead of the flops. Restricted further to nets that drive
flop clock pins, the SRAMs came out as the last sinks, 15 um of wire and
25 fF from their leaf buffer. Each SRAM now has a
BUFx12f of its own beside its clock pin, on the parent net of the nearest
ungated leaf. This clocks it a few picoseconds ahead of its neighbours,
which favours the read paths and hold at the SRAM inputs.

The three ways are compared in the following table, measured by the
bank's own clock check at SS on placement estimates (placement density
0.62 at the time).

=====================================  ==========  ===========================
SRAM clock pin                         Skew, SS    SRAM pins
=====================================  ==========  ===========================
On the nearest ungated leaf net        139.7 ps    118 ps, earliest sinks
On the nearest ungated flop leaf       32.4 ps     244.6 ps, latest sinks
Own BUFx12f on that leaf's parent      33.1 ps     inside the flops' spread
=====================================  ==========  ===========================

3. Port buffers
---------------

The first whole sign-off found five inputs (clear_start, commit_valid_0,
commit_valid_1, probe_valid_0 and probe_valid_1) that reach logic with no
buffer. The other inputs had one only because hold repair put it there.
The stage now gives every switching input whose net meets other cells a
BUFx2 ahead of the tree, 81 in all. With a hold margin of 10 ps the routed
bank then kept 7.3 ps at FF, so the margin was raised to 15 ps, which left
14.6 ps after routing for 2.34% of the cell area in hold buffers.

4. Not checked
--------------

Slack here is on placement estimates. The routed figures and the clock
check on extracted parasitics are in bank_route_1.
