six_bank_signoff_1: first whole sign-off run of pra_top_6bank
=============================================================

1. Run
------

``make signoff-six-bank SIGNOFF_ARGS=--record`` on the development build
at commit 4ce379c (60 um spine, the slice's bump grid), 10:16 to 11:24, the
layout of six_bank_route_2. The bank is release 1.1's, covered by its own
whole run in ``build/signoff/pra_bank`` (levels).

2. Results
----------

Twenty-nine checks passed, among them bench (17 of 17 items), coverage,
mutants, gatesim (24 of 24), equivalence and the RTL check, timing in
func, shift and capture at SS and FF (slack 54 of 54 items), clocks,
power, ir, DRC on 252 of 1,258 windows, LVS traced to the pins, levels and
the three goals (die area 123,997 um2 against 124,000, throughput 1.685
allocations per cycle against 1.5, cells). The main figures::

    setup_slack_ns=0.085773 hold_slack_ns=0.009804 bench_allocs_per_cycle=1.685
    bench_idle_latency_cycles=8 power_mw=253.36 synth_cells=20860 die_area_um2=1.24e+05

The faults check failed, not on a fault::

    ERROR faults       1 of 2 items passed, 1162 s
            error run: signoff itself failed (FileNotFoundError(2, 'No such file or directory'))

Each planted fault runs in a copy of the project, and the copies filled
the disk (``OSError: [Errno 28] No space left on device`` in the fault
runs' logs): 24 GB were free when the run began. Superseded sign-off
folders of the development build (early trial runs of the eight-bank
configurations and of the derivative) and two trial worktrees were
removed, which left 44 GB, and the whole run was started again
(six_bank_signoff_2).

On this run's netlists and parasitics, the project's flat timing of the
six banks and the top (six_bank_flat_timing_1, ``make six-bank-flat-timing
six-bank-clock-table six-bank-flat-timing-capture
six-bank-clock-table-capture``, each with its bad inputs) met every limit:
setup +73.0 ps at SS and hold +9.8 ps at FF in func, shift +5,337.2 and
+9.8 ps, capture +5,338.3 and +9.8 ps, insertion 515.5 ps against 595 ps,
skew across the hierarchy 37.3 ps at SS and 27.1 ps at FF against 100 ps.
