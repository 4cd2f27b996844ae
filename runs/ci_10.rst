ci_10: CI with the rejected-release unit test, on release 1.3's development state
===================================================================================

1. Run
------

``.ci/run`` ran on a fresh clone of commit b9097e4 in
``/var/cache/ci_10/src``, with an empty ``HOME``, an environment of
``PATH`` alone and an empty build folder, on the 15-core machine with only
the idle development build beside it. Since ci_9 the CI command adds the
unit test of a rejected release's port with its planted fault
(``release-port-test``, ``release-port-test-bad``), and the RTL, planted
faults and derivative patch are those of release 1.3.

2. Results
----------

The CI command passed in 879 s (``ci: 879 s on 15 cores, exit 0``),
within the aim of 20 minutes and 213 s shorter than ci_9. The rejected
release test passed at eight and six banks and failed on its planted fault
at both (``release of port 50275 ... port 17971`` and ``port 9663``). The
write buffer test, the bank monitor, the floorplan check and the other
planted failures failed as they must, and every sign-off check that CI
runs passed.

3. Not checked
--------------

The lock check is not applicable in the clone, which has no locked limits
beside it; ``signoff lock`` in the working copy gives LOCK PASS. The
coverage and mutant checks of the derivative and of the grade run in
``make signoff``, not in CI. The commits after b9097e4 change only
documents and run records.
