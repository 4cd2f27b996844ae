counter_clear_eco_1: the counter clear ECO stage on the released top
=====================================================================

1. Run
------

``make counter-clear-eco`` ran three times on the release 1.0 build (the
top's ``9_eco`` layout and SPEF of release_1), at eight threads. Each run
patched a copy of the RTL, synthesized it, took the fan-in cones of the 200
registers of ``eco/counter_clear/registers.txt`` (192 counter bits and the
eight ``ring_status`` bits), copied them into the released layout with every
released cell locked, swept the old cones, routed the touched nets, filled,
extracted and repaired what the extracted layout missed. A stage took one
and a half to two and a half minutes.

2. Results
----------

The three runs are given in the following table, with the figures of
``reports/10_eco.figures.rpt`` in the layout's own mode (ps). Release 1.0's
layout reads setup +26.56 at SS and hold +12.57 at FF.

==========================  ==========  ==========  ==========  ==================================
RTL and synthesis           Cells in,   Setup SS    Setup SS    What limited it
                            removed     routed      after
                                                    repair
==========================  ==========  ==========  ==========  ==================================
count masked by the clear   797, 597    -548.50     -215.50     ring address through the decode
ahead of the adder, top's                                       and the whole carry chain, against
own constraints                                                 the 1,066.67 ps ring-to-core bound
clear selects the           708, 597    -283.20     -65.24      event register through a ripple
increment after the adder,                                      of 25 OR gates to counter bit 31,
top's own constraints                                           935 ps against 740 in release 1.0
the same, 250 ps more       707, 597    +26.50      +26.50      as release 1.0; 34 slew misses
setup margin in synthesis                                       repaired with 41 cells
==========================  ==========  ==========  ==========  ==================================

The first run showed that a clear masking the count ahead of the adder puts
the ring side's address at the start of every carry chain. The ring-to-core
paths have one core period (``set_max_delay 1066.67 -ignore_clock_latency``),
so the RTL patch was changed to select the increment alone after the
adder. The second run then missed on the incrementers themselves: the
cones were synthesized for the released clock, but the copied cells are
legalized into the space that the finished layout leaves, without its
timing-driven placement, and a second repair round changed nothing. The
synthesis of the patched RTL therefore reads ``constraints/counter_clear_synth.sdc``,
which adds 250 ps of setup uncertainty on ``clk``; only the cones are
taken from it. The third run met every figure.

The third run's figures before and after are given in the following table
(ps; slew, capacitance and fanout are counts).

=======  ==========  ==========  ==========  ==========  ========================
Layout   Setup SS    Hold SS     Setup FF    Hold FF     Slew, cap, fanout misses
=======  ==========  ==========  ==========  ==========  ========================
9_eco    +26.56      +37.67      +278.40     +12.57      0, 0, 0
10_eco   +26.50      +38.04      +278.32     +12.57      0, 0, 0
=======  ==========  ==========  ==========  ==========  ========================

In the sign-off modes the stage read func +26.50 / +12.57 ps and shift
+5,082.40 / +12.57 ps (setup SS / hold FF). The detailed router ended with
0 violations.

Correction (release_2): the shift figures above are not what the stage
writes for the ECO'd layout. The stage of the committed tree, rebuilt from
commit 3ce2b44 and again in release_2, reads +5,082.21 / +2.88 ps in shift
(``reports/10_eco.modes.rpt``); +12.57 ps is the released layout's hold at
FF. The 2.88 ps path is a ring-to-core crossing into a D pin that shift
does not capture, and release_2 gives its figures in capture and in the
sign-off command's shift session.

3. Frozen figures
-----------------

An ``--only`` sign-off run of the ECO's configuration (its frozen, equiv,
rtl, structure, crossings, electrical, parasitics, slack and corners
checks, in ``build/signoff/cc_logic``) passed every check it ran. Its
frozen figures are 740 cells added, 597 removed, 4 resized, none moved and
1,700 nets rerouted; the ports, pins, pin order, outline and clock tree are
release 1.0's. The equivalence check proved the ECO'd netlist equal to the
synthesis of the patched RTL, and the rtl check equal to the patched RTL
(198 of 20,539 points rest on random runs, as in release 1.0).

Flat timing of the ECO'd top (the cc_logic netlist and parasitics) with the
eight released banks read +41.6 ps setup at SS and +12.7 ps hold at FF in
func, and +5,188.4 / +12.7 ps in shift. In scan capture the same netlist
read +5,183.1 ps setup at SS and +12.6 ps hold at FF; the ring-to-core
crossings, which now also reach the counters through the clear, hold by
+15.8 ps at FF (+39.4 ps in release 1.0, flat_timing_capture_1), and the
core-to-ring ones by +44.4 ps. The clock table of the ECO'd top passes every
limit in func, shift and capture (insertion 574.8 ps at SS, skew 42.3 ps at
SS and 36.8 ps at FF, spine beyond the bank sinks 5.1 ps).

4. Not checked
--------------

The bench, coverage, mutants, faults, layout and deck checks were not part
of these runs; the whole sign-off run of the ECO covers them.
