counter_clear_signoff_1: whole sign-off run of the counter clear ECO
====================================================================

1. Run
------

``make signoff-counter-clear SIGNOFF_ARGS=--record`` started on the ECO's
layout of counter_clear_eco_1, on the tree of commit 738aeaa (the
testbench patch of that commit and the bank monitor moved out of the
bench), at eight jobs, with CI (ci_2) beside it for its first 35 minutes.
It had run for 1 hour 52 minutes when this record was written and had not
ended: the planted faults, the DRC windows, the static drop, the routing
check, the levels, goals and record were still to come. It was stopped
with the session, so it has no verdict, and its figures are not in
``runs/signoff.csv``.

Two earlier starts were stopped. The first failed the design check on a
thirteenth bench run (``fail bench/runs: 13 runs (at most 12)``), and the
second on the bank monitor's ``bind pra_bank`` (``fail bench/inside``); the
first also showed the patched testbench compiling for over 40 minutes, from
a task inlined twice (counter_clear_bench_1).

2. Results so far
-----------------

The checks that had ended all passed. They are given in the following
table, with the times the run printed.

==============  ==================  ========  ===============================================
Check           Items               Time, s   Note
==============  ==================  ========  ===============================================
lock            1 of 1              0
rebuilt         1 of 1              0         the committed list of swept cells is the stage's
size            2 of 2              78
structure       7 of 7              81
design          14 of 14            238       twelve bench runs
frozen          7 of 7              615       597 removed cells listed
equiv           6 of 6              1,664     ECO'd netlist against the patched synthesis
crossings       9 of 9              1,759
lvs             7 of 7              1,865
rtl             7 of 7              1,949     198 of 20,539 points on random runs, as in 1.0
bench           17 of 17            3,258     patched RTL and testbench
placement       4 of 4              3,396
coverage        3 of 3              3,412
gatesim         24 of 24            5,193
grid            7 of 7              5,243
power           5 of 5              5,547
macros          7 of 7              5,845
electrical      13 of 13            5,866
parasitics      3 of 3              5,868
slack           36 of 36            5,871
corners         11 of 11            5,872
mutants         2 of 2              6,510     30 of 30 drawn, 20 of 20 control caught
exceptions,     all                 6,638
clocks, sdc,
constrained
antenna         N/A                           the kit has no antenna rules
==============  ==================  ========  ===============================================

The slack figures of the same layout, from the partial run cc_logic
(counter_clear_eco_1), are +30.5 ps setup at SS, +11.9 ps hold at FF in
func and +10.7 ps in shift, with a clock latency of 577.7 ps and a skew of
19.8 ps (release 1.0: +31.2, +7.9 ps hold at FF, 577.6 and 19.9 ps). Its
frozen figures are 740 cells added, 597 removed, 4 resized, none moved and
1,700 nets rerouted, within the goals of 900, 750, 100, 0 and 2,100.

3. Not checked
--------------

The faults, drc, ir, routing, levels, goals and record checks did not end,
so the ECO is not signed off. The run at the release bars was not made.
