grade_timing_1: release 1.1's layouts timed at 1,000 MHz
========================================================

1. Run
------

Release 1.1's routed bank (``pra_bank/9_eco``) and ECO'd top
(``counter_clear/pra_top/10_eco``), as rebuilt from commit 3ce2b44, were
timed with ``clk`` at 1,000.0 ps before any change was made for the grade.
Each level ran the sign-off command's timing checks under the grade's
configuration, with the layout files named on the command line
(``signoff run signoff/pra_bank_1000.toml --only timing -D bank_build=build/pra_bank``
and the top's likewise, on commit 22bbfa6 with the constraints' change to take
``CLK_PERIOD_PS`` not yet committed, as it was in 25d6923). Flat timing of the top with its eight banks ran on
their output in func, shift and capture at SS and FF
(``make GRADE=1000 flat-timing flat-timing-capture`` with those folders),
with the failing endpoints counted by class.

2. Results
----------

The figures of each level and of flat timing are given in the following
table (ps, setup at SS, hold at SS and FF).

============================  ============  ============  ====================================
Timing                        Setup         Hold          Failing endpoints
============================  ============  ============  ====================================
Bank, func, shift, capture    +6.3          +13.6         none
Top, func                     -36.2         +10.7         2 (request ports), and the bank
                                                          view's minimum period at 8 banks
Top, shift and capture        +5,187.5      +10.7         none
Flat, func                    -25.1         +12.7         1 (request port)
Flat, shift                   +5,188.4      +12.7         none
Flat, capture                 positive      +12.6         none
============================  ============  ============  ====================================

The failing endpoints are given by class in the following table. Every
other class (spine registers, spine to near, middle and far banks, banks to
spine, bank internal, SRAM paths, crossings) has no negative slack in any
scene, per level or flat.

===================================  =========  ========  ============================================
Class                                Worst      Count     Path
===================================  =========  ========  ============================================
Request port to ready, top alone     -36.2      2         ``req1_valid`` to ``u_intake_1.ready``, and
                                                          ``req0_valid`` to ``u_intake_0.ready`` (-0.1)
Request port to ready, flat          -25.1      1         ``req1_valid`` to ``u_intake_1.ready``
Bank view, minimum period            -5.2       8         ``minimum_period`` of 1,005.2 ps on every
                                                          bank copy's ``clk`` in the SS view
===================================  =========  ========  ============================================

The request path runs from the pin through the port buffer, the accept
gate and the four-bit add and compare of the lane's grant places (four
FAx1 cells) into the ready register, 420 ps of logic behind the 480 ps
budget. Its capture register is clocked 86 ps ahead of the mean arrival at
the port registers, from which the budget counts. Flat timing reads it 11 ps
better than the top alone, since there the mean arrival also takes in the
bank flops.

The bank alone has +6.3 ps. Its worst path is the write buffer's count of
valid records into ``almost_full``, a chain of RVT full adders. Its SS view
gives the bank a minimum period of 1,005.2 ps, which the view writer takes
without the clock reconvergence credit (7.9 ps on that path) that the
sign-off command gives.

3. Decision
-----------

Each level needs only a few cells made faster, and both have room in the
SLVT share (9.8 % and 5.8 % of a 35 % ceiling). Each grade level is
therefore made by a timing ECO of threshold swaps on release 1.1's routed
layout: cells on the late paths are replaced by faster thresholds of the
same footprint, so no cell moves, no wire changes and the clock tree,
hold repair, pins and outline stay release 1.1's. The bank's views are
written again from its ECO'd layout at the grade's period. A new
implementation from synthesis at 1,000 MHz is kept as the next attempt if
the swaps do not close.

4. Not checked
--------------

These runs used ``--only timing``; no other check was run on the released
layouts at the grade's period. The top's capture setup figure is positive
in every scene but was not copied here. SRAM paths rest on the abstract
model and are estimates.
