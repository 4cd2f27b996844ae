ci_6: the CI command with the 1,000 MHz grade's checks
======================================================

1. Run
------

``.ci/run`` ran on a fresh clone of commit fee1567 in
``/var/cache/ci-clone``, with an empty ``HOME``, a clean environment but for
``PATH`` and an empty build folder, alone on the 15-core machine. Beside
the parts of ci_5 it ran the grade's lock and design checks on both
configurations, the top's bench at 1,000 MHz after the ECO's bench, and
the early sign-off of both grade levels (on release 1.1's placed bank and
on the synthesis of the patched top RTL).

2. Results
----------

The CI command passed in 1,150 s (``ci: 1150 s on 15 cores, exit 0``),
within the aim of 20 minutes and 77 s longer than ci_5. The longest parts
were the mutant checks of the top (780 s) and the bank (686 s), and the
benches of the ECO and of the grade, run one after the other (428 and
421 s). The grade's bench ended open with 15 of 17 runs, the ring run and
the random run with seed 2 failing as listed in ``signoff/pending``
(grade_signoff_1); every other part passed.

3. Not checked
--------------

The clone lies outside the project's folder, so the lock check read not
applicable, as in ci_5; in the working copy ``signoff lock`` passes with the
grade's limits files and pending rows. The grade's coverage and mutant
checks are not run in CI (they stop on the same two bench runs), nor its
layout checks, since its levels are ECOs on routed layouts that CI does not
build.
