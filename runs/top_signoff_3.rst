top_signoff_3: whole sign-off of pra_top, signed off
====================================================

1. Run
------

The whole sign-off ran on the top as a step of ``make signoff``
(make_signoff_1), after the bank's own whole run had passed, with both
levels rebuilt from RTL to GDS in an empty build folder (``signoff run
signoff/pra_top.toml -j 6 --record``, 108 minutes, on the tree at commit
360b2e8). Every check passed and the run wrote the top's row of
runs/signoff.csv.

::

  PASS  mutants      2 of 2 items passed, 4451 s
  PASS  drc          3 of 3 items passed, 5799 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  faults       4 of 4 items passed, 628 s
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS pra_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

2. Figures
----------

Sign-off's slack, timed by the bank's Liberty views, is given in the
following table in ps. It equals that of top_signoff_2, because the layout
is the same.

=======  ==========  ==========  ==========  ==========
Mode     Setup SS    Hold SS     Setup FF    Hold FF
=======  ==========  ==========  ==========  ==========
func     +31.2       +34.6       +278.6      +8.0
shift    +5,193.7    +31.9       +5,576.2    +7.9
=======  ==========  ==========  ==========  ==========

The other main figures are listed in the following table. Power and drop
rest on the SRAM's abstract model at 6 mW per SRAM, so they are estimates.

==========================  ==============  ==============
Figure                      Value           Limit
==========================  ==============  ==============
Clock latency               577.6 ps        595 ps
Clock skew                  19.9 ps         100 ps
Port registers to mean      12.0 ps         30 ps
Clock-pin slew              24.7 ps         60 ps
Static drop (estimate)      1.57 %          2 %
Power, workload (estimate)  336.7 mW        -
Mutants caught, all         30 of 30        85 %
Mutants caught, control     19 of 20        passed
Lines, branches covered     100 %, 99.7 %   90 %
Placed cells (spine)        39,115          -
==========================  ==============  ==============

3. Not checked
--------------

The deck ran on 344 of the die's 1,717 windows, as the command does for a
die of this size. The kit judges no antennas. Paths into the banks are
timed by their Liberty views here; flat timing covers them (flat_timing_2).
