ci_4: the CI command with the rewritten counter clear bench
===========================================================

1. Run
------

``.ci/run`` ran on a fresh clone of commit 884cda3 in
``/var/cache/ci-clone``, with an empty ``HOME``, a clean environment but
for ``PATH`` and an empty build folder, alone on the 15-core machine.
The parts are those of ci_2, with the testbench patch of
counter_clear_bench_2.

2. Results
----------

The CI command passed in 1,052 s (``ci: 1052 s on 15 cores, exit 0``),
within the aim of 20 minutes. The sign-off command's times for the parts
are given in the following table, beside ci_2, which ran at the lowest
priority beside a sign-off run with the old bench.

===================================  ==========================  ========  ========
Part                                 Check                       ci_4, s   ci_2, s
===================================  ==========================  ========  ========
ECO lock, design, bench (2 jobs)     bench                       370       1,577
pra_bank (6 jobs)                    mutants                     642       1,368
pra_top (8 jobs)                     mutants                     725       1,438
pra_top                              faults                      325       -
===================================  ==========================  ========  ========

The ECO's bench fell to a quarter with the rewritten bench. The other
parts fell by half with nothing else on the machine, so the rest of the
gain is the quiet machine, and ci_3 (1,837 s, also alone, old bench) is
the fair comparison.

3. Not checked
--------------

The clone lies outside the project's folder, where the sign-off command
finds no lock to compare, so its lock check read not applicable in every
part (``not applicable: lock``). CI on a checkout in the project's folder
compares the lock, as in ci_2.
