mutants_3: mutant runs with the reset_cycles run and the buffer steps
=====================================================================

1. Cause
--------

Repeating the mutant check on commit fb7eb06 before any change (``signoff
run CONFIG --only mutants``) left the survivors in the following table. Top
mutant 108 of mutants_2 was already caught by the resets run, whose reads
alternate between the key halves since commit 360b2e8.

======  ========  =================================================================
Level   Number    Change
======  ========  =================================================================
bank    19        bit 7 of lane 1's buffer-used mask stuck at 1, set by record 17
bank    92        the write buffer's idle flag ignores its valid records
bank    104       the write buffer's idle flag ignores the staged records
bank    109       SRAM 1's drain loads ``chosen`` in every cycle
top     95        the request synchroniser's output inverted where it arms the core
======  ========  =================================================================

Mutant 19 shows only when record 17 holds a claim in the probed bucket, a
buffered free covers slot 7, and slots 0 to 6 are taken. The slots at the top
of the buffer are reached only when 15 records wait at once. Mutant 92 lets
an enable sequence end while records still wait in a buffer. At the
specified clocks the enable reaches the core about 90 core cycles after the
disable, by which time every buffer has drained. Mutant 95 arms the core's
ring handshake on a request that is still high after a core reset. At the
specified clocks the ring side always lowers its request before the reset
ends, which is the reason for the 32-cycle minimum.

2. Fix
------

The testbench has twelve runs now. The new run ``reset_cycles`` and the
resets run start from a random value in every flop and SRAM row
(``+verilator+rand+reset+2`` with a fixed seed). The following steps were
added:

* ``reset_cycles`` powers up with the core reset alone at 32 cycles while
  the ring domain runs from its random state, then the ring reset alone at
  8 cycles. It checks claims and counters afterwards. It sweeps a ring read
  over each core cycle from 6 before to 24 after the end of a core reset,
  and a ring reset and both resets over each ring cycle of a read. The ring
  clock is also held across a core reset while a request is raised. That
  read, and a write of ``CTRL`` = 0x5, must end with status 0x05 and data 0
  and leave ``RESET_SEEN`` set (mutant 95).
* ``commit_gaps`` in bank 0: lane 1 writes 15 records that cannot drain,
  because lane 0 keeps the bucket's SRAM probed and lane 1 the other SRAM.
  The second record frees slot 7 of a bucket, and the fifteenth claims slot
  6 of that bucket in position 17. Lane 1 then allocates into the bucket, and
  the scoreboard requires port 7 of it (mutant 19).
* ``write_buffer`` in bank 2: 14 records of one SRAM, then a disable and an
  enable with the core clock stopped between the two accesses, so that the
  enable arrives about 10 core cycles after the disable. The lanes must stay
  closed for two cycles per record after the last probe. The design reopens
  them after 38 cycles, and mutant 92 after 24 (mutant 92).

Each kill was first shown on a build of the mutated RTL with the single
mutant selected (``+signoff_mutant=N``), for example:

::

  BENCH FAIL cycle 3324: read raised before a core reset unseen by the ring gave status 01 data 5a17c3e9, expected 05
  BENCH FAIL cycle 10220: lane 1 tag 07ba (accepted at 10213, delivered at 10221, exact): granted port 3681 (rank 1) while port 17776 of bank 0 (rank 0) was free
  BENCH FAIL cycle 3740: lanes ready at 3687, 24 cycles after the last probe, before 14 buffered records could drain

The fault rows that name the resets run were renamed to its new plusargs.

3. Result
---------

Both levels were run on commit 4a7326b with ``signoff run
signoff/pra_bank.toml --only bench,coverage,mutants --out
build/signoff/tb_bank -j 4`` and the same for ``signoff/pra_top.toml`` with
``--out build/signoff/tb_top``. The mutant counts are given in the following
table.

=========  ==============  =========================  =========================  =====
Level      Draw            Before (fb7eb06)           After (4a7326b)            Bar
=========  ==============  =========================  =========================  =====
pra_bank   all (30)        29 (96.7 %)                30 (100 %), one by hang    85 %
pra_bank   control (20)    17, 1 proved equal         19 (95 %), 1 proved        70 %
                                                      equal, 1 set aside
pra_top    all (30)        30 (100 %)                 30 (100 %)                 85 %
pra_top    control (20)    19 (95 %)                  20 (100 %)                 70 %
=========  ==============  =========================  =========================  =====

::

  pra_bank  PASS  bench     15 of 15 items passed
  pra_bank  PASS  coverage  lines 100 % (168 of 168), branches 100 % (61 of 61)
  pra_bank  PASS  mutants   all 30 of 30, control 19 of 20 (1 proved equivalent, 1 set aside)
  pra_top   PASS  bench     17 of 17 items passed, three clocks at their periods
  pra_top   PASS  coverage  lines 100 % (628 of 628), branches 100 % (298 of 298)
  pra_top   PASS  mutants   all 30 of 30, control 20 of 20

The twelve runs take 18.8 s of simulation together at the bank level and
20.4 s at the top (``rtl_simulation_s`` of each bench check). Measured one
at a time, ``reset_cycles`` takes about 2.0 s, the commit_gaps step about
0.2 s and the write_buffer step under 0.1 s. The resets run keeps its cycle count with the random start.

4. Survivors
------------

Bank mutant 109 was set aside by the command on this run, as a change that
only alters unused reads, and a new control mutant was drawn in its place.
``chosen`` is read only through ``remove``, which is gated by the write-back,
and through the merged entry, which reaches the SRAM only at a write. A
write-back needs ``pending``, which is high only in the cycle after an edge at
which ``start_read`` was high. That edge loads ``chosen`` in the design as
well, so ``chosen`` holds the same value in every cycle in which it is read.
No input sequence tells the mutant apart. The same change on ``chosen_row``
of SRAM 2 (bank mutant 94) was proved equivalent. The nearest changes that
are not equivalent act on the same condition where it drives the drain's
state: ``!clear`` stuck at 0 in ``start_read`` (100) and ``probed`` stuck at 0
(95) are caught by the random and directed runs.

Bank mutant 104 survives. It cannot change any port of ``pra_top``:

* The bank registers ``idle`` as no buffer record, no staged record and no
  commit in the commit input register. The mutant drops the staged term, so
  the two flags differ only after a cycle with a staged record, an empty
  buffer and no incoming commit.
* A staged record was in the commit input register one cycle earlier, so
  both flags are low in the cycle before. At the next edge it enters the
  buffer, replacing a record or taking a free position, so both flags are
  low in the cycle after as well. A reset sets both flags. Only a flush
  (``clear_start``) at that edge lets the mutant's flag rise one cycle early.
* The spine reads the flag only in the drain state of the enable sequence,
  and only after it has been high in four consecutive cycles. A flush
  comes only as that state is left, so a single early cycle never ends a
  drain.

The bank's own ``idle`` pin does differ in those single cycles, but the
testbench sees the bank only through the top's ports, so no run can catch
it. The nearest change that is not equivalent at the top's ports is the
same flag ignoring the buffer records, mutant 92, which is now caught.

Top mutant 95 is caught by reset_cycles, and so is top mutant 108, which
the resets run already caught. No top mutant survives.

5. Not checked
--------------

Only bench, coverage and mutants were run. The planted faults that name the
resets run were renamed but not run, and gatesim was not run with the two
new random-start runs.
