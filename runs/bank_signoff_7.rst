bank_signoff_7: whole sign-off of pra_bank at the release bars, release 1.1
===========================================================================

1. Run
------

The whole sign-off ran on the bank as the first sign-off step of ``make
signoff RELEASE=1`` (release_2), with the bank rebuilt from RTL through its
ECO stage to GDS in an empty build folder of a clean checkout of commit
bf74b8e (``signoff run signoff/pra_bank.toml -j 8 --release``, alone on the
machine; its slowest check ended after 1,143 s). Every check passed, the
outline goal and the comparison with the record of bank_signoff_4 included.

::

  PASS  mutants      2 of 2 items passed, 1143 s
  PASS  goals        1 of 1 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS pra_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

2. Figures
----------

The figures equal those of bank_signoff_5 (release 1.0): setup +73.0 ps at
SS and hold +13.6 ps at FF in func and shift, die 14,727 um2 against the
14,750 um2 goal, clock latency 246.1 ps and skew 20.6 ps at SS, port
registers 10.3 ps from the mean, utilisation 56.2 % in the command's
measure, 30 of 30 mutants and 19 of 20 control mutants caught (mutant 104
set aside by the command), lines and branches 100 %, 1.737 allocations a
cycle. Power (39.0 mW) and static drop (0.21 %) rest on the SRAM's
abstract model and are estimates.

3. Not checked
--------------

The deck ran on 36 of the die's 154 windows. The kit judges no antennas.
The bank's own run has no planted faults; those of the top run on the bank
too.
