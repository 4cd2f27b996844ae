six_bank_bench_1: the testbench at six banks
============================================

1. Run
------

The locked testbench (``tb/pra_top_tb.sv``, ``model/pra_ref_pkg.sv`` and
the counter clear's patches to them) was taken to six banks by
``derivative/six_bank/tb.patch`` and ``model.patch``, applied to the
derivative's copy after the counter clear's (commit deba8e3). ``make -j1
six-bank-bench six-bank-bank-monitor six-bank-faults`` then ran at
1,066.67 ps on the development build (8 minutes 34 s), and ``make
bench-sweep SWEEP_SIX_BANK=1`` the random run over seeds 1 to 80.

The patches change the DUT's name, the bank, half and block of a port
(``p mod 6``, ``(p / 6) mod 2``, ``p / 12``) where the bench and model read
them from port bits, the range judged on the whole quotient, the expected
grant counts of the directed and port range runs, the range edges and the
register map (0x16 and 0x17 answer no register). The port range run ends
with releases of ports 49,151, 49,152, 50,000 and 65,535 against a live
claim of the port 49,152 lower, with the full range and with a range
ending at 49,151 (DR-46). The workload prints the cycles in which intake
stopped on both lanes (``FIGURE intake_stop_cycles``), and a run of its own
(``+test=release_heavy``, in ``make six-bank-bench``) counts them at full
lane rate with 90 % and 100 % releases after the workload's preload
(DR-47).

2. Results
----------

=========================================  ====================================
Run                                        Result
=========================================  ====================================
Twelve design-file runs and release_heavy  13 of 13 pass
Workload, 60 % of 49,152 claims            1.685 allocations per cycle, 71
                                           intake stop cycles in the window
Release-heavy, 90 % and 100 % releases     0 and 0 stop cycles, 3,000 cycles each
Bank port monitor, every run               13 of 13 pass; mutant 104 fails
                                           ``directed`` (``idle is 1 at edge 996``)
Quotient cut to 12 bits                    fails ``port_range`` (release of
                                           52,453 answered with port 3,301)
Release bank taken as p mod 8              fails ``directed``
Grant port from blocks of 16               fails ``directed`` (port 1,707 not a
                                           candidate)
Register map of eight banks                fails ``ring`` (register 16 read
                                           with status 01, expected 03)
Random run, seeds 1 to 80                  80 of 80 pass; the released
                                           configurations' 320 rows unchanged
=========================================  ====================================

3. Finding: banks 0 and 1 ranked first twice as often
-----------------------------------------------------

The rotation is drawn as 3 bits, and draws 6 and 7 rank banks 0 and 1
first a second time, so each of them is first for a quarter of the
requests and banks 2 to 5 for an eighth. In the workload the grant shares
of banks 0 to 5 were 21.5, 23.1, 17.4, 13.1, 12.3 and 12.5 %, and
almost-full stopped issue in 681 cycles of the whole run, against 12 at
eight banks with the same seed; the throughput still reaches 1.685. The
write_buffer run's check that the lanes stay ready when no write buffer
can fill failed at seed 1 (``releases in SRAM 1 of bank 1: lanes not ready
although no write buffer can fill``), with bank 1's buffer at 15 records:
its shaped background allocations, which the bench draws so that their
commits spread evenly, took the rotation draws 6 and 7 too. The patch makes
them skip those two draws at six banks. This is a change of stimulus, made
so that the shaping keeps its purpose at six banks; the skew itself is a
property of the derivative, given in the specification (Six-bank
derivative, Write buffer drain), and no RTL change follows from it.

4. Not run
----------

The bank monitor and the planted faults ran in the simulator only, the
bench in both; the sweep ran at 1,066.67 ps alone, the derivative's only
period.
