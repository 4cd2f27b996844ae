bank_signoff_3: whole sign-off of pra_bank with the passing testbench
=====================================================================

1. Run
------

The whole sign-off ran on the routed bank of bank_route_1 with the clock
tree stage's port buffers, after the testbench came to pass all nine runs
(``signoff run signoff/pra_bank.toml --record``, 11 minutes, from the
tree at commit 1533ad0). It recorded the bank's figures in runs/signoff.csv.

::

  SIGNOFF OPEN pra_bank (not signed off): 26 passed; open: mutants; not applicable:
  frozen, antenna, rebuilt, levels, goals, faults, record

The rows of bank_signoff_1 for the bench, gate simulation, coverage, power
and drop no longer had anything failing under them and were removed. The
one open item is the mutant check, whose mutated RTL does not build in the
simulator (a fault of the command, listed with ``tool:`` in
signoff/pending).

2. Figures
----------

The main figures of the run are listed in the following table. Power and
drop rest on the SRAM's abstract model and the 6 mW per SRAM of the
specification's limits, so they are estimates.

==========================  ==============  =====================
Figure                      Value           Limit
==========================  ==============  =====================
Setup slack, func, SS       +73.0 ps        0
Hold slack, func, FF        +13.6 ps        0
Clock latency at SS         246 ps          (bank share ~250 ps)
Clock skew                  20.6 ps         (bank share 40 ps)
Clock-pin slew at TT        25.6 ps         60 ps
Port registers to mean      10.3 ps         30 ps
Utilisation                 56.2 %          (sized at 54 %)
Power, workload (estimate)  39.0 mW         -
Static drop (estimate)      0.21 %          1 %
Bench check items           12 of 12        all (nine runs)
allocs_per_cycle            1.737           1.5
==========================  ==============  =====================

3. Not checked
--------------

The deck ran on 36 of the die's 154 windows, as the command does for a die
of this size. The mutant check did not run (above).
