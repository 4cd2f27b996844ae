ci_1: the CI command with its parts side by side
================================================

1. Run
------

``.ci/run`` ran on a clean clone of commit 0c63020 with an empty ``HOME``
and an empty build folder, on a machine of 15 cores and 47 GB, beside
other runs that kept four to eight cores busy, and again in the same way on
commit 6e8b977 with nothing else running. The command's own figure is
the ``ci:`` line that ``make ci`` prints.

2. Results
----------

The CI command passed. Its time before and after the change is given in
the following table.

=========  ======================================  ==============  ========================
Commit     Arrangement                             Wall time       Conditions
=========  ======================================  ==============  ========================
90b32e0    function runs and flow side by side     42.5 min        beside make signoff
           (4 jobs each), early top run after
7da75bf    as 90b32e0                              1,712 s         CI of the stop, alone
0c63020    all four parts side by side, function   1,528 s         beside 4 to 8 busy cores
           runs at 6 jobs each, flow checks side
           by side after placement
6e8b977    as 0c63020, top run at 9 jobs and       1,527 s         alone on the machine
           bank run at 5, twelve bench runs
=========  ======================================  ==============  ========================

In the 0c63020 run the top's function run was the longest part: its
mutant check ended 1,118 s into the run and its planted faults 407 s in,
against 805 s for the bank's mutant check. Commit cbe3da3 gives the top's
run nine jobs and the bank's five. On 6e8b977, alone on the machine, the
bank's mutant check then ended 1,208 s into its run and the top's 849 s
(faults 675 s), so the bank's run became the longest part; an even share of
jobs is the next step and has not been timed. The bench added in commit
900e8d0 (twelve runs) adds about 2 s of simulation per bench pass, which
every mutant and planted fault repeats.

3. Not reached
--------------

The aim of 20 minutes is not reached. Every check stays in: the mutant
checks of both levels and the planted faults, each of which rebuilds the
bench in its own copy, are most of the time.
