ci_8: the CI command after release 1.2's sign-off
=================================================

1. Run
------

``.ci/run`` ran on a fresh clone of commit 26fdec5 in
``/var/cache/ci-clone``, with an empty ``HOME``, a clean environment but
for ``PATH`` and an empty build folder, on the 15-core machine after
release_5 had ended. ``make handoff`` and ``make GRADE=1000 handoff`` with
their bad inputs ran beside it in release_5's build for about the first
ten minutes (handoff_8, handoff_9). Since ci_7 the bench and model are
mended (bench_mend_1), ``signoff/pending`` has no rows, and the write
buffer's unit test and its planted fault joined the CI command.

2. Results
----------

The CI command passed in 975 s (``ci: 975 s on 15 cores, exit 0``), within
the aim of 20 minutes and 182 s shorter than ci_7. The longest parts were
the mutant checks of the top (684 s) and the bank (599 s), then the
benches. The grade's bench now passes with 17 of 17 items, where it ended
open with 15 of 17 in ci_7. The write buffer test passed and failed on its
planted fault, and every other part passed, each bad input failing as it
must.

3. Not checked
--------------

The lock check is not applicable in the clone, which has no locked limits
beside it; ``signoff lock`` in the working copy gives LOCK PASS.
