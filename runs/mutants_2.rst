mutants_2: mutant runs with the write-buffer and commit-gap runs
================================================================

1. Cause
--------

The survivors of mutants_1 sat in the write buffer, the drain and the probe
overlay of the banks. No run filled a bank's write buffer beyond a few
records, and few runs probed a bucket again while its records were
buffered, pending or just drained.

2. Fix
------

Two runs were added to the testbench. ``commit_gaps`` makes probes meet a
commit of the same bucket at every stage of the bank pipeline, with
releases from 1 to 12 cycles behind the allocation that they free.
``write_buffer`` keeps one SRAM of each bank busy with releases and fills the
write buffer to its almost-full flag from both ends, while the newest claims
are released and allocated again, then checks that the enable sequence finds
every buffer empty and that every released port is free. The reference model
now accepts a release hold that an almost-full stop prolongs, as the
specification allows.

3. Result
---------

The mutant check was run on both levels with the eleven runs (``signoff run
CONFIG --only bench,coverage,mutants``, 25 and 31 minutes at 3 cores, on the
tree of commit c1f95d9). Its counts are given in the following table.

=========  ================  =====================  =============
Level      Draw              Caught                 Bar
=========  ================  =====================  =============
pra_bank   all (30)          29 (96.7 %)            85 %
pra_bank   control (20)      17, 1 proved equal     passed
pra_top    all (30)          30 (100 %)             85 %
pra_top    control (20)      18                     passed
=========  ================  =====================  =============

Coverage of lines and branches still passes on both levels. The mutant rows
were removed from signoff/pending.

4. Survivors
------------

The survivors left are listed in the following table.

======  ========  ==================================================================
Level   Number    Change
======  ========  ==================================================================
bank    19        bit 7 of lane 1's buffer-used mask stuck at 1 (probe overlay)
bank    92        the write buffer's idle flag ignores its valid records
bank    104       the write buffer's idle flag ignores records being inserted
bank    109       SRAM 1's drain starts a read in every cycle
top     95        the configuration request's synchronizer stage inverted
top     108       a ring access never fails on a missing core answer
======  ========  ==================================================================

Each of these is still a weakness of the testbench, and none was removed
by a change of the design or of the draw.
