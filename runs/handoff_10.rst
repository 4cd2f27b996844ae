handoff_10: the slice's views of release 1.3 stop at the Liberty check
======================================================================

1. Run
------

``make handoff handoff-check handoff-bad`` in the development build after
make_signoff_2, on the counter clear top laid out from the held-base RTL
and the bank, with bank_signoff_11 and counter_clear_signoff_10 as the
sign-off runs. Every view was written. The check that times each Liberty
view against its level's own netlist and parasitics at each port group
failed on the top's shift view at SS, which also serves capture, so the
target stopped before the manifest and before ``handoff-bad``.

2. Result
---------

::

  check_liberty: req0_valid (input) setup: +6045.29 ps in the design, +6032.42 ps in the view
  check_liberty: req0_valid (input) hold: -401.45 ps in the design, -412.58 ps in the view
  check_liberty: FAIL pra_top_shift_SS 36 slacks, largest difference -12.87 ps at req0_valid (input) setup, tolerance 10.0 ps, 2 findings

Every other view passes, the top's functional views within 1.36 ps and its
shift views at TT and FF within 8.96 and 7.33 ps, all at the same port. On
release 1.1's layout the top's shift views agreed within 0.96 ps. In both
readings the view is the pessimistic side. The design's worst path from
``req0_valid`` in shift mode at SS runs through the lane's grant-place
adder into ``u_intake_0.ready`` (374.8 ps of data against a clock arrival
of 470.4 ps and an 18.2 ps setup time), which gives an arc of -77.4 ps,
where the view's setup arc is -64.4 ps, 13 ps later.

The grade's views were checked too (``make GRADE=1000 handoff-check``, on
pra_top_1000_signoff_7's layout). Its top's shift and capture views at SS
fail the same check at the same port, by 12.89 ps, and every other view
passes, so the grade's hand-off stops there as well::

  check_liberty: FAIL pra_top_shift_SS 36 slacks, largest difference -12.89 ps at req0_valid (input) setup, tolerance 10.0 ps, 2 findings

3. Open
-------

The cause of the 13 ps is not found. The tolerance is not widened. Until
the shift view agrees with the design, release 1.3's slice and its grade
have no hand-off.
