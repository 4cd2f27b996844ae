top_signoff_6: whole sign-off of release 1.0's pra_top at the release bars, release 1.1
=======================================================================================

1. Run
------

The whole sign-off ran on release 1.0's top as the second sign-off step of
``make signoff RELEASE=1`` (release_2), on the top rebuilt from RTL through
its ECO stage to GDS in the same empty build folder of commit bf74b8e, after
bank_signoff_7 had passed there (``signoff run signoff/pra_top.toml -j 8
--release``, alone on the machine; its slowest check ended after 2,626 s).
Every check passed, with the six planted faults caught and the figures
compared with the record of top_signoff_3.

::

  PASS  goals        2 of 2 items passed, 0 s
  PASS  faults       6 of 6 items passed, 355 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS pra_top: 31 passed; not applicable: frozen, antenna, rebuilt

2. Figures
----------

The figures equal those of top_signoff_4 (release 1.0): setup +31.2 ps at
SS and hold +7.9 ps at FF (shift), +8.0 ps at FF in func; die 169,768 um2
against the 170,000 um2 goal; clock latency 577.6 ps and skew 19.9 ps;
39,115 placed cells; 30 of 30 and 20 of 20 mutants caught. Power (336.7 mW)
and static drop (1.57 %) rest on the SRAM's abstract model and are
estimates.

3. Not checked
--------------

The deck ran on 344 of the die's 1,717 windows. The kit judges no antennas.
The banks are timed by their Liberty views here; flat timing is the
project's own step of release_2.
