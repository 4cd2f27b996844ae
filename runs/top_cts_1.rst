top_cts_1: clock tree of pra_top
================================

1. Run
------

The clock tree was built on the placed top (``make cts-top``, 20 s at 6
threads) against the bank's views from its routed layout. The bank views
were named to make as old files (``-o``) because the bank's stamps were out
of date while the bank was being worked on; their checksums were the same
before and after the run.

2. Builder's own tree
---------------------

A first trial let the tree builder take all 6,474 sinks of ``clk``, the
eight bank clock pins among them. It balanced the banks against the spine
through their Liberty insertion, but hung them at the ends of a tree that
spans the strip, eleven to twenty-one levels deep:

::

  [INFO CTS-0901]  Latency 364.3 - 613.0 ps, skew 248.7 ps, largest slew at a register 37.4 ps
  bank[0].u_bank/clk   (clk ^) r 348.55:401.47

Every bank pin saw about 370 ps, so the bank flops came at about 620 ps,
over the insertion limit of 595 ps. A second trial gave the banks a net
of their own under the builder, which still used nine BUFx12f levels and
280 ps for 450 um.

3. Trunk and balance
--------------------

The bank pins are now taken off the core clock before the builder runs,
and the builder makes only the spine, ring and scan trees. The banks get a
trunk of their own from a BUFx16f root beside the clock mux: one BUFx16f in
the north corridor above each bank's pin, chained outwards, and a tap
buffer to each pin. The trunk nets run on M6 and M7 at twice the width.
The script then balances by measurement at SS, with RVT BUFx2 delay cells
of about 24 ps:

* ahead of each bank's tap until every pin is within 10 ps of the latest;
* ahead of the spine's root until the spine flops reach the bank pins plus
  the mean of the bank's ``min_`` and ``max_clock_tree_path`` at the pin's
  slew (206 and 246 ps at SS);
* ahead of the ring tree until, in shift mode, the ring flops reach the
  core flops through the two clock muxes.

The script reported the following figures.

::

  clock tree: bank\[0\].u_bank pin at 302.9 ps
  clock tree: bank\[3\].u_bank pin at 307.6 ps
  clock tree: spine flops at 537.6 ps, bank flops at 530.0 ps
  clock tree: shift mode, core flops at 553.9 ps, ring flops at 556.0 ps

The trunk holds 58 delay cells. Each input port also got a BUFx2 ahead of
its logic (214 ports), as in the bank.

4. Results
----------

The arrivals at SS after repair (``reports/6_cts.clock.rpt``), midway
between early and late, are compared in the following table with the
builder's own tree. A bank's flops count its pin plus the Liberty
insertion.

=============================  ===================  =======================
Figure                         Builder, all sinks   Trunk and balance
=============================  ===================  =======================
Bank pins                      366 to 375 ps        294 to 300 ps
Bank flops (Liberty)           about 620 ps         499 to 544 ps
Spine flops                    575 to 600 ps        534 to 553 ps
Bank means off the spine mean  about +30 ps         -21 to -14 ps
Port registers off the mean                         -4.5 to +9.6 ps
=============================  ===================  =======================

Slack on placement estimates, with scan_en free, is given in the
following table.

======================  ==================  ====================
Figure                  Placed, ideal       Clock tree, repaired
======================  ==================  ====================
Setup WNS, SS           +64.8 ps            +31.8 ps
Hold WNS                -7.9 ps             +15.0 ps
Hold buffers            0                   2,423
SLVT share of cells     1.8 %               3.1 %
======================  ==================  ====================

5. Not checked
--------------

The banks' insertion here is the Liberty's, which gives 226 ps at SS
where the bank's own check measured 239.5 to 261.4 ps; the flat timing
shows the real arrival. The FF corner is not balanced on its own: the
RVT delay cells speed up less than the LVT trunk, so the near banks lead
the far ones by up to 24 ps there.
