top_signoff_2: whole sign-off of pra_top after the fixes
=========================================================

1. Run
------

The whole sign-off ran on the top (``make signoff-top``, 100 minutes at 6
cores), with both levels rebuilt to GDS from an empty build folder at
commit 316d599 and the pending list of commit 308201c. Every check of
top_signoff_1 that had failed on the layout now passes:

::

  PASS  structure    7 of 7 items passed, 77 s
  PASS  crossings    9 of 9 items passed, 910 s
  PASS  lvs          7 of 7 items passed, 998 s
  PASS  ir           2 of 2 items passed, 4022 s
  PASS  drc          3 of 3 items passed, 5953 s
  OPEN  mutants      1 of 2 items passed, 4945 s
  FAIL  levels       0 of 1 items passed, 0 s
  ERROR record       0 of 1 items passed, 0 s
  SIGNOFF FAIL pra_top (not signed off): 28 passed; failed: levels, record; open: mutants; not
  applicable: frozen, antenna, rebuilt

Three items stand. The mutant check is open, with 25 of 30 caught in the
all draw against a bar of 85 % (mutants_1). The levels check read the
bank's report of the same build, whose whole run had started before the
pending list named the bank's mutant counts and so failed on them. The
record check found no row for the top, because no whole run of the top had
yet written one. The sign-off target now writes each level's row.

2. Figures
----------

Sign-off's slack, timed by the bank's Liberty views, is given in the
following table in ps.

=======  ==========  ==========  ==========  ==========  ==========  ==========
Mode     Setup SS    Hold SS     Setup TT    Hold TT     Setup FF    Hold FF
=======  ==========  ==========  ==========  ==========  ==========  ==========
func     +31.2       +34.6       +192.4      +21.3       +278.6      +8.0
shift    +5,193.7    +31.9       +5,439.2    +19.7       +5,576.2    +7.9
=======  ==========  ==========  ==========  ==========  ==========  ==========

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
DRC violations              0               0
Router violations           0               0
Placed cells (spine)        39,115          -
==========================  ==============  ==============

3. Not checked
--------------

The deck ran on 344 of the die's 1,717 windows, as the command does for a
die of this size. The kit judges no antennas. Paths into the banks are
timed by their Liberty views, not flat; flat timing covers them
(flat_timing_1).
