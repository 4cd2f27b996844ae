top_signoff_5: whole sign-off of pra_top at the release bars, new build folder
==============================================================================

1. Run
------

``make signoff-top SIGNOFF_ARGS=--release`` ran on the tree of commit
30938a1, in the build folder of counter_clear_signoff_3, where the bank and
the released top had been rebuilt from the committed files of commit
3ce2b44, whose release 1.0 files equal those of commit 33719a2. It ran at
eight jobs, alone on the machine, in 62 minutes. Every check passed, the
six planted faults and the comparison with the record of top_signoff_3
included::

  PASS  drc          3 of 3 items passed, 2853 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  faults       6 of 6 items passed, 749 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS pra_top: 31 passed; not applicable: frozen, antenna, rebuilt

2. Figures
----------

The report gives the figures of top_signoff_4: setup +31.2 ps at SS, hold
+8.0 ps at FF in func and +7.9 ps in shift, a latency of 577.6 ps, a skew
of 19.9 ps, 39,115 placed cells and a die of 169,768 um2. Power (336.7
mW) and static drop (1.57 %) rest on the SRAM's abstract model and are
estimates.

3. Not checked
--------------

The run was made in a build folder that other runs had used, not from an
empty folder by ``make signoff RELEASE=1``. The deck ran on sampled
windows, and the kit judges no antennas.
