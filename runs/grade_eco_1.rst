grade_eco_1: threshold swaps on release 1.1's bank and top at 1,000 MHz
=======================================================================

1. Run
------

``make GRADE=1000 grade-gds-bank grade-gds-top`` copied release 1.1's
routed bank (``pra_bank/9_eco``) and ECO'd top
(``counter_clear/pra_top/10_eco``) into ``build/pra_bank_1000`` and
``build/pra_top_1000``, timed both modes at SS and FF, ran the threshold
swap stage (``flow/lib/eco_timing.tcl``, stages ``10_eco`` and ``11_eco``)
with a setup margin of 15 ps, timed both modes again, wrote the bank's
views at the grade's period and streamed both GDS files. The top's stage
loaded the grade's bank views. The bank took 22 s and the top 67 s at
eight and six threads.

The first bank run opened the layout in the layout's own mode, in which
``scan_en`` is free and its tree is timed against one core period. Its
worst endpoint was then a clock gate's test enable at -11.3 ps, which no
swap can help and which no sign-off mode times (``scan_en`` is held in
func and shift). Setup repair stopped after two swaps with func at
-0.99 ps. The stage now repairs in func mode, and both modes are timed
before and after as in every ECO stage.

2. Results
----------

The layout tool's figures in func mode are given in the following table
(ps). Hold is that of every ECO stage of release 1.1, since no swap touched
a hold path's margin.

===========================  ==========  ==========  ==========  ==========  =========
Layout                       Setup SS    Hold SS     Setup FF    Hold FF     Swapped
===========================  ==========  ==========  ==========  ==========  =========
Bank, release 1.1 ``9_eco``  -5.00       +17.08      +171.93     +14.59      -
Bank, grade ``10_eco``       +16.43      +17.08      +181.45     +14.59      21
Top, release 1.1 ``10_eco``  -40.17      +38.04      +211.65     +12.57      -
Top, grade ``11_eco``        +15.16      +38.04      +231.63     +12.57      25
===========================  ==========  ==========  ==========  ==========  =========

Shift mode is unchanged (top: setup +5,082.21 ps SS, hold +2.88 ps FF in
the layout tool, the inputs-together case of release_2).

In the bank, 21 cells moved to a faster threshold of the same footprint
(13 LVT to SLVT, 6 RVT to LVT, one RVT hold buffer to SLVT, and one BUFx5
LVT to the BUFx4f SLVT of its footprint), along the write buffer's record
count into ``almost_full`` and the other paths within the margin. In the top, 25 cells moved: the request path of
each lane (port buffer, accept gate, the grant-place adders and the ready
logic, with one hold buffer that lies on it) and cells of the spine's
counter and hash cones that came within the margin. The bank's SS view
now gives a minimum period of 983.7 ps, against 1,005.2 ps before.

After the swaps the SLVT share is 9.9 % in the bank and 5.8 % in the top
(of 35 %), and the hold buffers take 2.34 % and 4.76 % of the cell area,
both as in release 1.1 (``make GRADE=1000 grade-check-bank check-top``).
The bank's clock tree check reads 282.7 ps of insertion and 21.9 ps of
skew, as release 1.1.

The sign-off command's timing of each level then read setup +24.5 ps and
hold +13.6 ps in the bank (grade_signoff_1) and setup +24.5 ps and hold
+10.7 ps at the top with the grade's bank views (``--only
timing,frozen,goals``, in its own folder), with every [frozen] item kept.

3. Not checked
--------------

The layout tool times without the clock reconvergence credit that the
sign-off command gives, so its figures read some ps worse. Flat timing of
the grade is recorded with the grade's sign-off runs.
