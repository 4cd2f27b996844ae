counter_clear_signoff_4: the counter clear ECO at the release bars
==================================================================

1. Run
------

``make signoff-counter-clear SIGNOFF_ARGS=--release`` ran on the tree of
commit 884cda3 in the build folder of counter_clear_signoff_3, at eight
jobs, with the ECO's layout and sources of that run and no other run of the
project beside it for its first hour. It took 66 minutes. A release run
plants the release-only faults as well and compares every recorded figure
with the record that counter_clear_signoff_3 wrote. Every check passed::

  PASS  drc          3 of 3 items passed, 2824 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  faults       8 of 8 items passed, 899 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS pra_top_counter_clear: 33 passed; not applicable: antenna

2. Results
----------

The eight planted faults are release 1.0's six, carried into the patched
copy (winner_table_short, release_hold_dropped, half_beside_release,
ready_in_reset, answer_data_reset and enable_skips_grant_queue), and the
two of the change. The figures equal those of counter_clear_signoff_3,
since the layout is the same: setup +30.5 ps at SS, hold +11.9 ps at FF in
func and +10.7 ps in shift, a latency of 577.7 ps and a skew of 19.8 ps,
740 cells added, 597 removed, 4 resized, none moved and 1,700 nets
rerouted. Power (336.7 mW) and static drop (1.57 %) rest on the SRAM's
abstract model and are estimates.

3. Not checked
--------------

The run was made in the build folder of the whole run, not from an empty
folder, so it does not stand for the release. Release 1.0's two
configurations passed at their release bars in the same folder, the bank
before this run (bank_signoff_6) and the top after it (top_signoff_5). The
deck ran on sampled windows, and the kit judges no antennas.
