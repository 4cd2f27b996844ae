counter_clear_signoff_5: the counter clear ECO at the release bars, release 1.1
===============================================================================

1. Run
------

The ECO's whole sign-off ran as the third sign-off step of ``make signoff
RELEASE=1`` (release_2): on the ECO'd top that the stage made from the top
just built, in the same empty build folder of commit bf74b8e, after
bank_signoff_7 and top_signoff_6 had passed there (``signoff run
signoff/pra_top_counter_clear.toml -j 8 --release``, alone on the machine;
its slowest check ended after 2,330 s). Every check passed, with the eight
planted faults caught (release 1.0's six, carried into the patched copy,
and the two of the change) and the figures compared with the record of
counter_clear_signoff_3.

::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  rebuilt      1 of 1 items passed, 0 s
  PASS  frozen       7 of 7 items passed, 228 s
  PASS  equiv        6 of 6 items passed, 342 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  faults       8 of 8 items passed, 780 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS pra_top_counter_clear: 33 passed; not applicable: antenna

2. Figures
----------

The figures equal those of counter_clear_signoff_3 and _4: setup +30.5 ps
at SS, hold +11.9 ps at FF in func and +10.7 ps in shift, clock latency
577.7 ps and skew 19.8 ps, 39,258 placed cells, 30 of 30 and 20 of 20
mutants caught. The frozen figures are 740 cells added, 597 removed, 4
resized, none moved and 1,700 nets rerouted, within the goals of 900, 750,
100, 0 and 2,100; ports, pins, pin order, outline, clock tree and placement
read 0 changes. Power (336.7 mW) and static drop (1.57 %) rest on the SRAM's
abstract model and are estimates.

3. Not checked
--------------

The deck ran on 344 of the die's 1,717 windows. The kit judges no antennas.
The banks are timed by their Liberty views here; flat timing of the ECO'd
top is the project's own step of release_2.
