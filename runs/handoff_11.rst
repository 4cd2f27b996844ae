handoff_11: the top's shift view at req0_valid, cause and mend
===============================================================

1. Cause
--------

handoff_10 stopped because the top's shift view at SS read ``req0_valid``
12.9 ps later in setup and 11.1 ps later in hold than the top's own timing.
The view and the design were then timed side by side in one session of the
layout tool, on the hand-off netlist with and without its parasitics, at SS
in shift mode. The setup arc of ``req0_valid`` (the view's constraint, and
the design's data arrival less clock arrival plus setup time at its worst
endpoint) read as follows.

=====================================================  ==================  ==================
Session                                                Design, rise/fall   View, rise/fall
=====================================================  ==================  ==================
Parasitics, propagated clocks, as handoff_10           -88.1 / -77.3 ps    -75.4 / -64.4 ps
No parasitics                                          -26.7 / -10.0 ps    -14.2 / +2.7 ps
No parasitics, ``scan_en`` not held                    -26.7 / -10.0 ps    -26.7 / -10.0 ps
No parasitics, SE held on ``u_intake_0``'s flops only  -26.7 / -10.0 ps    -14.2 / +2.7 ps
No parasitics, SE held on ``ready`` or                 -26.7 / -10.0 ps    -26.7 / -10.0 ps
``reserved[3]`` alone
No parasitics, ``scan_en`` not held, 320 ps slew set   -14.7 / +0.9 ps     -14.7 / +0.9 ps
on ``u_intake_0.reserved[*]`` QN in both
=====================================================  ==================  ==================

The difference does not depend on the parasitics, the derates, the input
delay or whether the clocks are ideal, and the design's own figure does not
move when ``scan_en`` is held or not. It appears only while the SE pins of
the scan flops in ``u_intake_0`` are held at 1 by case analysis, and it
grows to the view's figure when their outputs are given the slowest slew in
the design. So the timing model writer takes the output of a scan flop
whose SE is held by case analysis as switching at the slowest slew. The
lane's free count ``u_intake_0.reserved[*]`` drives the full adders of the
grant-place adder behind ``req0_valid`` without a buffer (``reserved[3]``
QN straight into the last adder), so the slow edge reaches the adder chain
of the worst path. In lane 1 and in the earlier layout buffers stand
between the counter and the adders, and the view agreed within 0.96 ps.

2. Mend
-------

The top's shift views (slice, grade and derivative) are written with
``scan_en`` left free and a false path from it, so that the view gains no
arc for a pin that every mode holds, and they are checked as before with
``scan_en`` held (commits 014e835 and f9f4180). The functional views are
unchanged. The bank's shift views are written as before. Their largest
difference, 8.11 ps at ``scan_out`` setup at SS, is the same in func mode,
where no SE is held, so it is not this effect. The manifests now name
release 1.3.

3. Runs
-------

``make handoff``, ``make GRADE=1000 handoff`` and ``make SIX_BANK=1
handoff`` ran in the development build after make_signoff_2 (bank_signoff_11,
counter_clear_signoff_10, pra_bank_1000_signoff_6, pra_top_1000_signoff_7,
six_bank_signoff_3), followed by each ``handoff-bad``. Every view check
passed and each manifest was written (28 files each). The derivative's
views are in six_bank_handoff_3. The top's Liberty differences are given
in the following table, as the largest at any port group.

==========  =====================  =====================  =====================
Corner      Func                   Shift                  Capture
==========  =====================  =====================  =====================
SS          -1.36 ps               -1.15 ps (was -12.87)  -1.15 ps (was -12.87)
TT          -1.15 ps               -0.82 ps (was -8.96)   -0.82 ps (was -8.96)
FF          -0.76 ps               -0.95 ps (was -7.33)   -0.95 ps (was -7.33)
==========  =====================  =====================  =====================

The grade's top reads the same figures. Each bad input failed as it must
(``handoff-bad`` for the slice and the grade). ``make handoff-scan-enable``
gave the window of ``scan_en`` at the slice's pin on release 1.3's layout,
with the top's input driver:

::

  scan_enable: slow, 21489 pins, change from 370.3 ps after a rising edge of scan_clk to 897.3 ps before the next
  scan_enable: fast, 21489 pins, change from 243.4 ps after a rising edge of scan_clk to 548.0 ps before the next

The grade gives the same window. These are development-build figures. The
release's views are written from the release run's build.
