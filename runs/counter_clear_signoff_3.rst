counter_clear_signoff_3: whole sign-off run of the counter clear ECO
====================================================================

1. Run
------

``make signoff-counter-clear SIGNOFF_ARGS=--record`` ran on the tree of
commit 65bb9d7 (the rewritten counter clear bench of counter_clear_bench_2)
at eight jobs, in the build folder of counter_clear_signoff_2 after the
bank's own run (bank_signoff_6) had passed there. The patched sources were
made again from the new testbench patch, and the synthesis of the patched
RTL came out as before, so the ECO stage's content stamps matched and its
layout is that of counter_clear_signoff_2 (707 cells in the cones, 597
swept). The run took 71 minutes with a testbench build beside it for its
first minutes. Every check passed, and the run wrote its figures to
``runs/signoff.csv`` as the ECO's record::

  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  faults       6 of 6 items passed, 870 s
          note: 2 faults are planted only at a release
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS pra_top_counter_clear: 32 passed; not applicable: antenna, record

The six faults are release 1.0's four that are planted at every run,
carried into the patched copy, and the two of the change
(``counter_clear_release_1_0_rtl`` and ``counter_clear_lane_0_only``).

2. Times
--------

The end time of each check is given in the following table, against the
same checks of counter_clear_signoff_2, which had the old testbench patch.

==============  ========  ===============  ============================================
Check           Time, s   Before, s        Note
==============  ========  ===============  ============================================
design          78        183              twelve bench runs
frozen          241       245              597 removed cells listed
equiv           388       799              ECO'd netlist against the patched synthesis
rtl             510       2,418            198 of 20,539 points on random runs
bench           762       1,628            patched RTL and testbench
coverage        1,135     2,256
gatesim         1,331     2,637
slack           1,806     2,817
mutants         2,172     3,288            30 of 30 drawn, 20 of 20 control caught
drc             2,977     3,912            344 of 1,717 windows
faults          870       not ended        counted from the end of the others
==============  ========  ===============  ============================================

3. Figures
----------

The main figures of the run's report are given in the following table,
beside release 1.0's (top_signoff_4). Power and drop rest on the SRAM's
abstract model, so they are estimates.

==========================  ==============  ==============  =================
Figure                      Release 1.1     Release 1.0     Limit or goal
==========================  ==============  ==============  =================
Setup slack, func, SS       +30.5 ps        +31.2 ps        0
Hold slack, func, FF        +11.9 ps        +7.9 ps         0
Hold slack, shift, FF       +10.7 ps        -               0
Clock latency at SS         577.7 ps        577.6 ps        595 ps
Clock skew                  19.8 ps         19.9 ps         100 ps
Die area                    169,768 um2     169,768 um2     170,000 um2
Cells placed                39,258          39,115          -
Cell area                   5,606.1 um2     5,593.3 um2     -
Static drop (estimate)      1.57 %          1.57 %          2 %
Power, workload (estimate)  336.7 mW        336.7 mW        -
Router violations, DRC      0, 0            0, 0            0
Lines, branches covered     100 %, 100 %    100 %, 100 %    90 %
Mutants caught, all         30 of 30        30 of 30        85 %
Mutants caught, control     20 of 20        20 of 20        passed
Cells added                 740             -               900 (goal)
Cells removed               597             -               750 (goal)
Cells resized               4               -               100 (goal)
Cells moved                 0               -               0 (goal)
Nets rerouted               1,700           -               2,100 (goal)
==========================  ==============  ==============  =================

The hold figure of release 1.0 is its worst over both modes. The cells
added are the 707 of the cones and the 33 buffers that the stage's repair
of the extracted layout inserted (26 for slew and load, 7 for hold, in
``build/counter_clear/pra_top/logs/10_eco.log``).

4. Not checked
--------------

The release-only faults and the comparison with a record were not run
here, since this run wrote the record. The deck ran on sampled windows, and
the kit judges no antennas. The bank copies are timed by their Liberty
views here. Flat timing of the ECO'd top is given in counter_clear_eco_1.
