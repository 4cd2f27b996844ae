ci_9: the CI command with the six-bank derivative
=================================================

1. Run
------

``.ci/run`` ran on a fresh clone of commit 3645e52 in
``/var/cache/ci-clone``, with an empty ``HOME``, an environment of
``PATH`` alone and an empty build folder, on the 15-core machine with
nothing else running. Since ci_8 the CI command adds the derivative's
lock, design and bench checks on its patched sources
(``ci-six-bank-function``) and its early sign-off on its synthesized
netlist (``six-bank-early``).

2. Results
----------

The CI command passed in 1,092 s (``ci: 1092 s on 15 cores, exit 0``),
117 s longer than ci_8 and within the aim of 20 minutes. The longest parts
were again the mutant checks of the top (746 s) and the bank (643 s). The
derivative's bench passed with 17 of 17 items, and its early sign-off
passed on the synthesized netlist; every other part passed as in ci_8,
each bad input failing as it must.

3. Not checked
--------------

The lock check is not applicable in the clone, which has no locked limits
beside it; ``signoff lock`` in the working copy gives LOCK PASS. The
derivative's coverage and mutant checks run in ``make signoff``, not in
CI.
