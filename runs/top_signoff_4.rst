top_signoff_4: whole sign-off of pra_top at the release bars
=============================================================

1. Run
------

The whole sign-off ran on the top as the second sign-off step of ``make
signoff RELEASE=1`` (release_1), on a clean checkout of commit 33719a2 with
both levels rebuilt from RTL through their ECO stages in an empty build
folder (``signoff run signoff/pra_top.toml -j 8 --release``, 70 minutes,
alone on the machine). Every check passed, the two release-only planted
faults, the outline goals and the comparison with the record included.

::

  PASS  mutants      2 of 2 items passed, 2544 s
  PASS  drc          3 of 3 items passed, 3701 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  faults       6 of 6 items passed, 620 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS pra_top: 31 passed; not applicable: frozen, antenna, rebuilt

A release run writes no figures to the record and is held to those of
top_signoff_3, which it met within every tolerance. The ECO stage found
nothing to repair, and the routed top equals that of top_signoff_3.

2. Figures
----------

The main figures are given in the following table. Power and drop rest on
the SRAM's abstract model, so they are estimates.

==========================  ==============  =====================
Figure                      Value           Limit
==========================  ==============  =====================
Setup slack, func, SS       +31.2 ps        0
Hold slack, FF              +7.9 ps         0
Die area                    169,768 um2     170,000 um2 (goal)
Clock latency at SS         577.6 ps        595 ps
Clock skew                  19.9 ps         100 ps
Port registers to mean      12.0 ps         30 ps
Static drop (estimate)      1.57 %          2 %
Power, workload (estimate)  336.7 mW        -
Router violations, DRC      0, 0            0
Mutants caught, all         30 of 30        85 %
Mutants caught, control     20 of 20        passed
Lines, branches covered     100 %, 100 %    90 %
Planted faults caught       6 of 6          all
==========================  ==============  =====================

The six planted faults, each caught by the run that its design-review row
names: winner_table_short, release_hold_dropped and half_beside_release
(races), ready_in_reset and answer_data_reset (resets, from a random start
state), and enable_skips_grant_queue (ring). half_beside_release and
ready_in_reset are planted only at a release.

3. Not checked
--------------

The deck ran on 344 of the die's 1,717 windows, as the command does for a
die of this size. The kit judges no antennas. The bank copies are timed by
their Liberty views here; flat timing covers them (flat_timing_4).
