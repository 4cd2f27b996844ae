handoff_8: release 1.1's hand-off views from release_5's build
==============================================================

1. Run
------

In the build of release_5 (the clone of 28ade8d, moved forward to commit
7af4c58, which adds only run records and documents), ``make handoff``
wrote release 1.1's 28 views and their manifest, and ``make handoff-bad``
followed. Release 1.1 is handed off from the released bank and the ECO'd
top, signed off there by bank_signoff_10 and counter_clear_signoff_9. A
first ``make handoff`` (240 s, with ``make handoff-bad`` and ``make
handoff-scan-enable`` after it) named the covering runs of release_4,
because the rows of release_5 in ``runs/runs.csv`` had a stage name that
the target does not look for; the rows were corrected (7af4c58) and the
manifest written again (18 s). The CI command (ci_8) ran beside these
targets.

2. Results
----------

Every view check passed, and the manifest reads::

  # release 1.1
  # hand-off written on tree 7af4c58

with source commit 28ade8d and the covering runs bank_signoff_10 and
counter_clear_signoff_9 for every file (28 files, 669.6 MB). ``make
handoff-bad`` failed every check on its bad input, as it must, a failed
sign-off report included (``the sign-off report ... says FAIL``). The
``scan_en`` window at the pin is that of handoff_5 (338.4 ps after a
rising edge of ``scan_clk`` to 752.8 ps before the next at SS, 181.3 and
461.0 ps at FF).

3. Not checked
--------------

The files were not compared byte by byte with handoff_7's, whose build
folder was removed before this run; the DEFs they come from are
byte-equal to release_4's.
