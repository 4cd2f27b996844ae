six_bank_signoff_2: pra_top_6bank signed off on the development build
=====================================================================

1. Run
------

``make signoff-six-bank SIGNOFF_ARGS=--record`` at commit 229d07d on the
development build, 11:27 to 12:33 (65 minutes), after six_bank_signoff_1
had stopped on a full disk; the layout is six_bank_route_2's, unchanged.
Then, on this run's netlists and parasitics, ``make six-bank-flat-timing
six-bank-clock-table six-bank-flat-timing-capture
six-bank-clock-table-capture`` with their bad inputs
(six_bank_flat_timing_2), and on the final layout ``make
six-bank-check-floorplan six-bank-check-top six-bank-scan-flush
six-bank-reset-xcheck``, each with its ``-bad`` target.

2. Results
----------

::

    PASS  faults       8 of 8 items passed, 1058 s
    SIGNOFF PASS pra_top_6bank: 30 passed; not applicable: frozen, antenna, rebuilt, record

The run's figures and those of the project's scripts are given in the
following table. Power and drop rest on the SRAM's abstract model and are
estimates.

===================================  ==========================================
Figure                               Value
===================================  ==========================================
Setup, func at SS (sign-off)         +85.8 ps
Hold, worst mode at FF (sign-off)    +9.8 ps
Bench                                17 of 17 items, 1.685 allocations per
                                     cycle, 8 cycles of latency
Mutants                              30 of 30 over all modules, 20 of 20 in
                                     control logic
Coverage                             lines 629 of 629, branches 313 of 313
Planted faults                       8 of 8 fail their runs (6 released, 4 of
                                     the derivative's own; 2 only at a release)
Static drop, top                     1.85 % VDD, 1.57 % VSS (limit 2 %)
Power                                253.4 mW
Die area goal                        123,997 against 124,000 um2
DRC, LVS                             252 of 1,258 windows clean; traced to pins
Flat timing, func                    setup +73.0 ps SS, hold +9.8 ps FF
Flat timing, shift and capture       +5,337.2 / +9.8 ps and +5,338.3 / +9.8 ps
Clock insertion, skew                515.5 ps; 37.3 ps SS, 27.1 ps FF
SLVT share, hold buffers (top)       6.2 %, 5.15 %
Floorplan check                      all targets met, spine 40.5 % placed
Scan flush                           6 chains, 0 mismatches
Reset simulation                     passes
===================================  ==========================================

Every bad input failed as it must: flat timing on a bank without
parasitics, on a run held to eight banks and on a negative hold; the
clock table on an eight-bank table, an eight-bank placement, a negative
hold, a missing row and a missing capture scene; the floorplan check on a
pin moved off its third and a 14 um channel; the SLVT and hold buffer
checks on their heavy cases; the scan flush on crossed chains 4 and 5;
the reset simulation on a clear sequencer without reset. The run wrote the
derivative's first figures to ``runs/signoff.csv``.

3. Not checked
--------------

This is the development build, not a release run from an empty build
folder. DRC ran on sampled windows, antennas are not judged on ASAP7, LVS
traces metal to the cells' pins, and the RTL check rests 193 of 17,781
compare points on random cycles, as on the released tops. Two faults are
planted only at a release.
