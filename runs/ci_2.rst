ci_2: the CI command with the release 1.1 ECO's checks
======================================================

1. Run
------

``.ci/run`` ran on a clean clone of commit 0617bd0 with an empty ``HOME``
and an empty build folder, at the lowest CPU priority (``nice -n 19``),
beside the whole sign-off run of the ECO (counter_clear_signoff_1), which kept eight
cores busy. The parts now are the function runs of both levels at 6 and 8
jobs, the ECO's lock, design and bench checks at 2 jobs, the bank flow
with its checks, the early sign-off of the top, and the bank port monitor.

2. Results
----------

The CI command passed in 2,071 s (``ci: 2071 s on 15 cores, exit 0``).
The parts' own times are given in the following table.

===================================  ==========================  ==========
Part                                 Longest check               Time
===================================  ==========================  ==========
pra_bank lock, design, bench,        mutants                     1,368 s
coverage, mutants (6 jobs)
pra_top the same and faults          mutants                     1,438 s
(8 jobs)
ECO lock, design, bench (2 jobs)     bench                       1,577 s
bank port monitor, twelve runs       all                         33 s
===================================  ==========================  ==========

The ECO's bench is now the longest part. Its time is nearly all the
compile of the patched testbench, whose largest generated C++ file is
8.6 MB against 5.4 MB for release 1.0's, and which took about 25 minutes
on a shared machine in counter_clear_bench_1; its twelve runs
take about 30 s. The aim of 20 minutes is not met, and no check was
dropped. The time was measured beside another run at the lowest priority,
so it overstates the time on an idle machine; CI was not run alone.
