grade_signoff_1: whole sign-off of the 1,000 MHz grade
======================================================

1. Run
------

On the development build of commit 1d334a9 (the grade's layouts of
grade_eco_1, release 1.1's layouts rebuilt byte-equal beside them), the
grade's two configurations ran whole with ``--record``
(``make GRADE=1000 grade-signoff-bank grade-signoff-top SIGNOFF_ARGS=--record``,
six jobs), then the grade's own scripts:
``make GRADE=1000 grade-check-bank check-top grade-scan-flush flat-timing
clock-table flat-timing-capture bank-timing-capture clock-table-capture``.
The runs are rows pra_bank_1000_signoff_1 and _2 and pra_top_1000_signoff_1
and _2 of ``runs/runs.csv``. The top's flat timing read the parasitics of an earlier top run of the
same layout (``--only timing,frozen,goals``); the whole top run extracts
the same layout again.

Each level ran twice. The bank's first run (37 minutes) ended in SIGNOFF
FAIL on the bench, then coverage, mutants and gate simulation, which all
stop at the same two bench runs; with those items in ``signoff/pending``
its second run ended in SIGNOFF OPEN. The top's first run (65 minutes)
also failed its planted faults: each fault's build is a plain ``make
counter-clear-source``, which inherited ``GRADE=1000`` from the make that
started the sign-off command and found no rule for the patched sources.
The grade's sign-off targets now start the command without ``GRADE`` in
its environment, and the top's second run ended in SIGNOFF OPEN.

2. Results
----------

The last lines of the two runs were::

  SIGNOFF OPEN pra_bank_1000 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim;
    not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN pra_top_1000 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim,
    levels, faults; not applicable: antenna, rebuilt, record

Every layout, timing, power, drop, DRC, LVS, equivalence and frozen check
passed at the grade's period. The figures are given in the following
table (ps unless stated). Power and drop rest on the SRAM's abstract model
and are estimates.

===============================  =================  =================  ==================
Figure                           pra_bank_1000      pra_top_1000       Limit or goal
===============================  =================  =================  ==================
Setup, func, SS                  +24.5              +24.5              0
Hold, func and shift, FF         +13.6              +10.7              0
Setup, capture, SS               +9,024.5           +5,187.5           0
Hold, capture, FF                +13.6              +10.7              0
Clock latency, skew              246.1, 20.6        577.7, 19.8        595, 100
Port registers to mean           10.3               12.0               30
Static drop, power               0.22 %, 40.0 mW    1.64 %, 345.8 mW   1 %, 2 %
Die area                         14,727 um2         169,768 um2        14,750 / 170,000
Cells resized, moved, added      21, 0, 0           25, 0, 0           27 / 32, 0, 0
Nets rerouted                    0                  0                  0
Allocations per cycle, latency   1.737, 8 cycles    1.737, 8 cycles    1.5, 10
===============================  =================  =================  ==================

The project's scripts on the grade all passed. The SLVT share is 9.9 % in
the bank and 5.8 % in the top, the hold buffers take 2.34 % and 4.76 %, and
the bank's tree has 282.7 ps of insertion and 21.9 ps of skew. The six
scan chains flush through the grade's top and banks. Flat timing of the
top with the eight banks reads +24.5 ps setup at SS and +12.7 ps hold at FF
in func, +5,188.4 and +12.7 ps in shift, and +5,183.1 and +12.6 ps in
capture, with no failing endpoint in any class; the ring-to-core hold in
capture is +15.8 ps. The clock table passes: insertion 574.8 ps late at
SS, skew across the hierarchy 42.3 ps at SS and 36.8 ps at FF, worst
spine-to-bank hold +25.6 ps at FF (``bank[2]`` control pins).

3. Open items
-------------

Two runs of the locked testbench fail at exactly 1,000.0 ps::

  run/test=ring: BENCH FAIL cycle 54319 (54318900): no clear with symbol 5 in eighth 0 of the core period
  run/test=random,seed=2: BENCH FAIL cycle 6556 (6556500): entry bank 7 bucket 841 fp 76d0 holds 0 claims

The ring run waits for ring edges whose phase to ``clk`` falls in each
eighth of the core period (``wait_phase`` in the patched bench). With
``clk`` at 1,000.0 ps and ``ring_clk`` at 5,000.0 ps every ring edge keeps
one phase to ``clk``, so only one eighth is ever reached. It passes at 0.99
and 1.01 ns. The ring crossings are two-flop synchronizers with held data,
which take any phase.

The random run with seed 2 fails on the model's claim table, not on the
slice. A release of port 48015 was decided at edge 6410, after the grant
of an allocation of the same port decided at 6389 but held in its queue
while ``gnt1_ready`` was low. The model applies grants in delivery order,
so the release took the entry to -1 and the late grant back to 0, which
``claim()`` keeps and the final consistency check rejects. The slice freed
the claim as the interface specification requires ("Release after the
grant of its port: released"), and with that check only printed, the run
ends BENCH PASS with every counter read equal to the model's. The run's
traffic depends on the clock ratio, because the ring noise draws from the
same random stream as the requests; the same fault shows at 1,066.67 ps
with seed 48.

A sweep of seeds 1 to 80 at both periods, outside the bench's runs, failed
17 of 160 runs on the current and release 1.0's RTL. Three are the claim
table fault above. The other 14 come from one more fault of the model: it
checks lane 1's grant with lane 0's ready flag of the previous edge, so a
lane-0 grant held back by ``gnt0_ready`` falling at that edge is taken as
undecided, the partner of the issue cycle is dropped and the wrong half
(13 runs) or a free port of the wrong half (1 run) is expected. Applying
the edge's ready values before delivery, in a copy of the bench, passed all
14, and a check of the half table on the slice's issue signals found no
wrong half in 440,761 grants and no refusal with a free port on the issued
half in 111,108. The bench and the model are locked, so the two runs, the
coverage, mutant and gate simulation checks that stop on them, and the
three top faults that the ring run should catch stand in
``signoff/pending``.

4. Not checked
--------------

These runs were made on the development build, not from an empty build
folder at a release commit; ``make signoff RELEASE=1`` has not yet run
with the grade's chain. The bank's second run and the top's first run
overlapped, with a threshold study of the bench on two cores beside them.
Gate simulation and the other tests were not swept over seeds.
