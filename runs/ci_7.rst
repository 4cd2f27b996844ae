ci_7: the CI command on the commit after release_4
==================================================

1. Run
------

``.ci/run`` ran on a fresh clone of commit d10214c in
``/var/cache/ci-clone``, with an empty ``HOME``, a clean environment but for
``PATH`` and an empty build folder, alone on the 15-core machine, after
release_4 and handoff_7 had ended. Since ci_6 (commit fee1567) the
Makefile's stamp recipe changed (cc29bed) and documents and run records;
the parts of the CI command are those of ci_6.

2. Results
----------

The CI command passed in 1,157 s (``ci: 1157 s on 15 cores, exit 0``),
within the aim of 20 minutes and 7 s longer than ci_6. The longest parts
were the mutant checks of the top (785 s) and the bank (702 s), and the
benches of the grade and of the ECO (434 and 398 s). The grade's bench
ended open with 15 of 17 runs, the ring run and the random run with seed 2
failing as listed in ``signoff/pending`` (grade_signoff_1); every other
part passed.

3. Not checked
--------------

The clone lies outside the project's folder, so the lock check read not
applicable, as in ci_6; in the working copy ``signoff lock`` gives LOCK
PASS (9 locked files, no pending row off the locked list). The grade's
coverage and mutant checks are not run in CI (they stop on the same two
bench runs), nor its layout checks, since its levels are ECOs on routed
layouts that CI does not build.
