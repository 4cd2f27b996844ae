ci_11: CI on release 1.3
========================

1. Run
------

``.ci/run`` ran on a fresh clone of commit bf78cd4 in
``/var/cache/ci_11/src``, with an empty ``HOME``, an environment of
``PATH`` alone and an empty build folder, on the 15-core machine with
nothing else running. Since ci_10 only the hand-off scripts, which CI does
not run, documents and run records have changed.

2. Results
----------

The CI command passed in 988 s (``ci: 988 s on 15 cores, exit 0``),
within the aim of 20 minutes. The write buffer and rejected-release unit
tests passed and failed on their planted faults as they must (``release
of port 50275 ... port 17971`` at eight banks, ``port 9663`` at six), as
did the floorplan check and the other planted failures, and every
sign-off check that CI runs passed.

3. Not checked
--------------

The lock check is not applicable in the clone, which has no locked limits
beside it; ``signoff lock`` in the working copy gives LOCK PASS. The
hand-off targets are not part of CI.
