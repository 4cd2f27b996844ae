counter_clear_signoff_2: whole sign-off run of the counter clear ECO, levels missing
=====================================================================================

1. Run
------

The build folder was empty, so ``make counter-clear-gds`` rebuilt the bank,
the released top and the ECO stage from the committed files of commit
3ce2b44 (about 4 minutes). The bank's ECO stage and the top's ECO stage
gave the figures of release_1 (bank +55.33 / +14.59 ps, top +26.56 /
+12.57 ps setup SS and hold FF), and the ECO stage those of
counter_clear_eco_1 (+26.50 / +12.57 ps). ``make signoff-counter-clear
SIGNOFF_ARGS=--record`` then ran at eight jobs, alone on the machine but
for a testbench build beside it, with the testbench patch of that commit.

2. Result
---------

Every check that ended passed except ``levels``, which failed at once::

  FAIL  levels       0 of 1 items passed, 0 s
          fail pra_bank: no run of its own has judged this GDS; see 'signoff help levels'

The sign-off command takes a hardened block's GDS as judged only by a
passed whole run of the block in the same build folder. The bank's GDS had
been rebuilt but not signed off there, because the run was started ahead
of the bank's own. ``make signoff`` runs the bank first, so this does not
arise there. The run was stopped after 70 minutes, with the planted faults
and the record still running, since it could no longer pass. The times of
the other checks are given in the following table.

==============  ==================  ========  ===============================================
Check           Items               Time, s   Note
==============  ==================  ========  ===============================================
lock, rebuilt   1 of 1, 1 of 1      0
size            2 of 2              41
structure       7 of 7              42
design          14 of 14            183       twelve bench runs
frozen          7 of 7              245       597 removed cells listed
equiv           6 of 6              799
crossings       9 of 9              835
lvs             7 of 7              1,087
bench           17 of 17            1,628     patched RTL and testbench
coverage        3 of 3              2,256
rtl             7 of 7              2,418     198 of 20,539 points on random runs
placement       4 of 4              2,626
gatesim         24 of 24            2,637
grid            7 of 7              2,742
electrical      13 of 13            2,816
slack           36 of 36            2,817
corners         11 of 11            2,817
power           5 of 5              2,875
sdc, clocks,    all                 3,157
exceptions,
constrained
mutants         2 of 2              3,288     30 of 30 drawn, 20 of 20 control caught
ir              2 of 2              3,535
routing         6 of 6              3,907
drc             3 of 3              3,912     344 of 1,717 windows
goals           7 of 7              0
levels          0 of 1              0         the bank's GDS not judged in this folder
==============  ==================  ========  ===============================================

Alone on the machine the run was much faster than counter_clear_signoff_1,
which shared it with CI: the bench ended at 1,628 s against 3,258 s, and
the mutants at 3,288 s against 6,510 s.

3. Fix
------

The bank's whole run at the release bars (``make signoff-bank
SIGNOFF_ARGS=--release``) runs first in the same build folder, and the
ECO's whole run is made again after it.

4. Not checked
--------------

The faults and record checks did not end, and no figures were written to
``runs/signoff.csv``.
