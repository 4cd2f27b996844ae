ci_5: the CI command on the release 1.1 records
================================================

1. Run
------

``.ci/run`` ran on a fresh clone of commit a6cd881 (release 1.1's tree
bf74b8e with the records of release_2 and handoff_5 and the documents
brought up to date) in ``/var/cache/ci-clone``, with an empty ``HOME``, a
clean environment but for ``PATH`` and an empty build folder, alone on the
15-core machine. The parts are those of ci_4.

2. Results
----------

The CI command passed in 1,073 s (``ci: 1073 s on 15 cores, exit 0``),
within the aim of 20 minutes and 21 s longer than ci_4. The longest parts
were the mutant checks of the bank (632 s) and the top (716 s) and the
ECO's bench (381 s). The floorplan check failed on its bad floorplan, as
it must.

3. Not checked
--------------

The clone lies outside the project's folder, so the sign-off command's lock
check read not applicable, as in ci_4; release_2 ran it in a clone beside
the working copy, where it passed.
