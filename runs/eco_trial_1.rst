eco_trial_1: the bank's ECO stage on two trial change lists
===========================================================

1. Run
------

The stage ``flow/pra_bank/eco.tcl`` ran on a copy of the routed and
extracted bank of make_signoff_1 (its ``8_route`` database and SPEF, which
the new flow reproduces byte for byte), at eight threads, on the tree of
commit bbddca5 with the repair after a listed change added (the commit
that follows it). Each run was given a trial list from ``tests/cases/eco/``
in place of the level's own, which does not exist. Neither list is part of
the design.

2. Results
----------

The results are given in the following table, with the figures of
``reports/9_eco.figures.rpt`` in the layout's own mode (ps).

=====================  ===============================  ==================  ==================
List                   What the stage did               Setup SS before,    Hold SS / FF before,
                                                        after               after
=====================  ===============================  ==================  ==================
trial.changes          1 cell resized, 1 buffer added,  55.33, 55.33       17.08 / 14.59,
                       1 net named; 5 nets routed                           17.08 / 14.59
                       again, 0 router violations
setup_miss.changes     1 inverter made the smallest;    55.33, 55.33       17.08 / 14.59,
                       repair found 1 slew violation,                       18.91 / 14.59
                       resized 1 cell, added 3 hold
                       buffers; 11 nets routed again,
                       0 router violations
=====================  ===============================  ==================  ==================

The second list shows the repair path: after the listed change the stage
times the layout again, finds the slew violation of the weakened inverter
and mends it before the incremental route. Each round took under ten
seconds. ``make eco-bad`` shows the stage refusing ``bad.changes``, whose
second line has a misspelt verb.

3. Not checked
--------------

The trial layouts were not given to the sign-off command, and the SPEF
written after each round was read back only by the stage itself. The
repair inside the top's stage is the same procedure and was not given a
trial list.
