bank_signoff_6: whole sign-off of pra_bank at the release bars, new build folder
================================================================================

1. Run
------

The bank was rebuilt from RTL through its ECO stage to GDS in an empty
build folder (counter_clear_signoff_2) from the bank's files of commit
3ce2b44, which equal release 1.0's, and ``make signoff-bank
SIGNOFF_ARGS=--release`` ran on it at eight jobs (18 minutes, with a
testbench build beside it). The run is needed before the release 1.1 ECO's
own run, whose ``levels`` check accepts the bank's GDS only once a passed
run of the bank in the same build folder has judged it. Every check
passed, the comparison with the record of bank_signoff_4 included::

  PASS  ir           2 of 2 items passed, 1067 s
  PASS  mutants      2 of 2 items passed, 1067 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS pra_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

2. Figures
----------

The run's report gives the figures of bank_signoff_5, which are given in
the following table. Power and drop rest on the SRAM's abstract model, so
they are estimates.

==========================  ==============
Figure                      Value
==========================  ==============
Setup slack, func, SS       +73.0 ps
Hold slack, FF              +13.6 ps
Die area                    14,727 um2
Utilisation                 56.2 %
Static drop (estimate)      0.21 %
Power, workload (estimate)  39.0 mW
Mutants caught, all         30 of 30
Mutants caught, control     19 of 20
Lines, branches covered     100 %, 100 %
Sustained allocations       1.737 a cycle
==========================  ==============

3. Not checked
--------------

The deck ran on sampled windows, as in bank_signoff_5. The kit judges no
antennas. The bank's own run has no planted faults.
