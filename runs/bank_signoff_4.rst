bank_signoff_4: whole sign-off of pra_bank, signed off
======================================================

1. Run
------

The whole sign-off ran on the bank as the first step of ``make signoff``,
with the bank rebuilt from RTL to GDS in an empty build folder (``signoff
run signoff/pra_bank.toml -j 8 --record``, 38 minutes beside other runs, on
the tree at commit 90b32e0). Every check passed, the mutant check included.

::

  PASS  mutants      2 of 2 items passed, 2302 s
  PASS  gatesim      22 of 22 items passed, 2177 s
  PASS  drc          3 of 3 items passed, 2206 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS pra_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The figures that the run wrote to runs/signoff.csv equal those of
bank_signoff_3, because the layout, rebuilt from commit 316d599, is the
same as before.

2. Figures
----------

The main figures are given in the following table. Power and drop rest on
the SRAM's abstract model at 6 mW per SRAM, so they are estimates.

==========================  ==============  =====================
Figure                      Value           Limit
==========================  ==============  =====================
Setup slack, func, SS       +73.0 ps        0
Hold slack, FF              +13.6 ps        0
Clock latency at SS         246 ps          (bank share ~250 ps)
Clock skew                  20.6 ps         (bank share 40 ps)
Clock-pin slew              25.6 ps         60 ps
Port registers to mean      10.3 ps         30 ps
Utilisation                 56.2 %          (sized at 54 %)
Static drop (estimate)      0.21 %          1 %
Power, workload (estimate)  39.0 mW         -
Mutants caught, all         29 of 30        85 %
Mutants caught, control     17 of 20        passed
Lines, branches covered     100 %, 100 %    90 %
==========================  ==============  =====================

3. Not checked
--------------

The deck ran on 36 of the die's 154 windows, as the command does for a die
of this size. The kit judges no antennas. The bank's own run has no
planted faults; those of the top run on the bank too.
