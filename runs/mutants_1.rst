mutants_1: first mutant runs on both levels
===========================================

1. Cause
--------

Until this run the sign-off command's mutant check stopped before its first
mutant, because the simulator refused the mutated RTL that the command
writes (BLKANDNBLK on a 29-bit write-buffer record). The command's reading
of the RTL keeps the argument of a static function as one variable, and
``slot_decode`` in ``pra_bank_probe_match`` is called from two always
blocks. That variable tied the slot bits of record 31 to those of the
oldest pending commit, so that two registers drove one net after
flattening. The same reading of the RTL, followed by a structural check,
showed it:

::

  Warning: multiple conflicting drivers for pra_bank.\u_write_buffer.record_slot [95]:
      port Q[5] of cell $driver$commit_slot_q ($dff)
      port Q[18] of cell $driver$u_write_buffer.g_record[31].stored ($dff)

2. Fix
------

Every function of the RTL was declared ``automatic`` (commit 316d599), so
that each call has its own argument. The same reading then reports no
conflicting driver in ``pra_bank`` or ``pra_top``. Simulation of the RTL is
unchanged, because every call completes inside its process. The layout's
own synthesis netlist of the earlier RTL showed no conflicting driver, but
every level is rebuilt from the new commit.

3. Result
---------

The mutant check then ran on both levels (``signoff run CONFIG --only
bench,mutants``, 7 and 13 minutes at 6 cores, on commit 316d599). Its
counts are given in the following table.

=========  ================  =====================  =============
Level      Draw              Caught                 Bar
=========  ================  =====================  =============
pra_bank   all (30)          21 (70.0 %)            85 %
pra_bank   control (20)      17, 1 proved equal     passed
pra_top    all (30)          25 (83.3 %)            85 %
pra_top    control (20)      18                     passed
=========  ================  =====================  =============

The survivors of the all draws sit in the banks' write buffer (records 12,
23, 27 and 31, the merging of two records with one key), in the drain (the
row address of a drained record and the SRAM that owns it) and in the
probe overlay (the claim, used and hit masks of buffered and pending
records). One at the top holds the test enable of a deep record's clock
gate at 1. The present runs rarely fill a bank's write buffer, and rarely
probe a bucket again while its records are buffered, so they do not reach
these. The mutant rows of signoff/pending now give these counts in place
of the command fault, and the testbench is being extended.
