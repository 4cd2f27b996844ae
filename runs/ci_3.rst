ci_3: the CI command on commit 3ce2b44
======================================

1. Run
------

CI ran ``.ci/run`` on a clean checkout of commit 3ce2b44 with an empty
``HOME``, on a newly installed machine of 15 cores, with no other run of
the project beside it. The parts were those of ci_2, with the testbench
patch of counter_clear_bench_1.

2. Result
---------

CI passed in 1,837 s, against 2,071 s in ci_2, which shared the machine
with a sign-off run at a higher priority. The aim of 20 minutes is not met.
The parts' own times were not kept, so the longest part is taken from
ci_2 (the ECO's bench, about 1,577 s there).

3. Since
--------

The rewritten counter clear bench (counter_clear_bench_2) halves the
compile of the patched testbench, whose bench check took 762 s in
counter_clear_signoff_3 against 1,628 s in counter_clear_signoff_2. The
mutant checks of both levels (1,368 s and 1,438 s in ci_2) are then the
longest parts. CI has not been run on a commit with the rewritten bench.
