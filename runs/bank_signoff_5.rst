bank_signoff_5: whole sign-off of pra_bank at the release bars
===============================================================

1. Run
------

The whole sign-off ran on the bank as the first sign-off step of ``make
signoff RELEASE=1`` (release_1), with the bank rebuilt from RTL through its
ECO stage to GDS in an empty build folder of a clean checkout of commit
33719a2 (``signoff run signoff/pra_bank.toml -j 8 --release``, 35 minutes,
alone on the machine). Every check passed, the outline goal and the
comparison with the record included.

::

  PASS  mutants      2 of 2 items passed, 1917 s
  PASS  gatesim      24 of 24 items passed, 1830 s
  PASS  drc          3 of 3 items passed, 1792 s
  PASS  goals        1 of 1 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS pra_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The first attempt, with ``--record --release``, was refused by the command
(``SIGNOFF ERROR: CI and releases compare figures with the record``), so a
release run writes no figures and is held to those of bank_signoff_4. Every
recorded figure was met within its tolerance, because the ECO stage found
nothing to repair and the routed layout equals that of bank_signoff_4.

2. Figures
----------

The main figures are given in the following table. Power and drop rest on
the SRAM's abstract model at 6 mW per SRAM, so they are estimates.

==========================  ==============  =====================
Figure                      Value           Limit
==========================  ==============  =====================
Setup slack, func, SS       +73.0 ps        0
Hold slack, FF              +13.6 ps        0
Die area                    14,727 um2      14,750 um2 (goal)
Clock latency at SS         246 ps          (bank share ~250 ps)
Clock skew                  20.6 ps         (bank share 40 ps)
Port registers to mean      10.3 ps         30 ps
Utilisation                 56.2 %          (sized at 54 %)
Static drop (estimate)      0.21 %          1 %
Power, workload (estimate)  39.0 mW         -
Mutants caught, all         30 of 30        85 %
Mutants caught, control     19 of 20        passed
Lines, branches covered     100 %, 100 %    90 %
Sustained allocations       1.737 a cycle   1.5
==========================  ==============  =====================

3. Not checked
--------------

The deck ran on 36 of the die's 154 windows, as the command does for a die
of this size. The kit judges no antennas. The bank's own run has no
planted faults; those of the top run on the bank too.
