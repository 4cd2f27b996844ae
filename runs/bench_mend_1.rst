bench_mend_1: testbench and model faults found by the 1,000 MHz grade
=====================================================================

1. Runs
-------

The testbench and the reference model failed on the slice in three ways,
which the grade's sign-off (release_4) and a sweep of the random run found.
Each fault was mended in a commit of its own, and a review of the changes
(design review rows DR-39 to DR-45) led to two more commits, one that
narrows the lane readiness change and one that adds a check to the claim
table. The random run was swept with
``make bench-sweep`` (``scripts/bench_sweep.sh``) over seeds 1 to 80 at
1,066.67 and 1,000.0 ps, on release 1.0's RTL with release 1.0's bench
(``r10``) and on the counter clear's patched RTL with the patched bench
(``r11``), 320 runs each time, under Verilator as the sign-off bench runs
them. The sweep was made four times:

===================  ====================================  ======================
Sweep                Bench and model                       Failed runs
===================  ====================================  ======================
released             3501621, as released (release 1.1)    34 of 320 (17 a RTL)
after_claim_table    410ba93, fault 2 mended               28 of 320 (14 a RTL)
mended               de96b62, faults 1 to 3 mended         0 of 320
mended_988c98c       988c98c, with the review's changes    0 of 320
===================  ====================================  ======================

Every failing run failed in the same way on both RTLs. The ring run was run
directly on the mended patched bench at five periods of ``clk``.

2. Faults
---------

The faults, the runs that showed them, their causes and their changes are
given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 28

   * - Fault
     - Failing runs on the released bench
     - Cause
     - Change and result
   * - 1. Ring clock phase (de96b62)
     - ring run at 1,000.0 ps, patched bench (``pra_top_1000`` and
       ``pra_bank_1000`` in release_4): "no clear with symbol 5 in eighth 0
       of the core period"
     - The ring run steps its counter clears through the eighths of the
       core period by waiting up to 24 ring edges for the phase of
       ``ring_clk`` to ``clk`` to drift. At exactly 5,000.0 and 1,000.0 ps it
       never drifts.
     - Where 24 edges do not reach the eighth, one low phase of
       ``ring_clk`` is stretched by less than one core period, so that the
       next edge falls in the middle of the eighth. ``ring_clk`` stays at
       200 MHz with no frequency offset. The run passes at 1.0, 1.06667,
       0.99, 1.01 and 1.25 ns with 8 clears in each eighth, with 64 phase
       steps at 1.0 and 1.25 ns and none at the other three periods.
   * - 2. Claim table (410ba93)
     - random seed 2 at 1,000.0 ps ("entry bank 7 bucket 841 fp 76d0 holds 0
       claims"), seed 58 at 1,000.0 ps (bank 6 bucket 945 fp 4908) and seed
       48 at 1,066.67 ps (bank 2 bucket 592 fp 6187)
     - A release delivered ahead of the grant whose claim it frees took the
       entry to -1 and the grant brought it back to 0. ``free()`` removed an
       entry at 0 and ``claim()`` kept it, which the final consistency check
       rejects.
     - ``claim()`` removes an entry that comes back to 0. The check still
       rejects every entry left with other than one claim. The three runs
       pass in the sweep after_claim_table and in the sweep mended.
   * - 3. Lane readiness (04a443d, 1219130)
     - 14 random runs: seeds 14, 43, 47, 64, 72 and 79 at 1,066.67 ps, seeds
       9, 21, 27, 29, 41, 50, 61 and 67 at 1,000.0 ps. Thirteen read "granted
       port P has half H, its issue cycle gives half !H" and seed 14 at
       1,066.67 ps "refused while port 48019 of bank 3 half 0 was free"
     - The model took each lane's exact state from the previous edge. A
       lane 0 grant held back by ``gnt0_ready`` falling at the edge of a
       lane 1 grant was taken as undecided, so its issue-cycle partner was
       dropped and only lane 1's own half was expected.
     - Before the deliveries of an edge, a grant that is valid and held
       back by its own ready on an exact lane marks its request as decided at
       the edge before (``note_held``), so both lanes are judged with that
       edge's ready values. The first change (04a443d) marked the whole lane
       not exact whenever its ready was low, which the review found too loose
       (DR-39, DR-40). The 14 runs still fail in the sweep after_claim_table
       and pass in the sweeps mended and mended_988c98c.

The 17 failing runs of the released bench and their results after each
change are given in the following table (the same on both RTLs; cycles
are those of the mended run).

=========  ====  =========  =================  ==============
Period ps  Seed  Fault      after_claim_table  mended, cycles
=========  ====  =========  =================  ==============
1,066.67   14    3          fail               pass, 7,790
1,066.67   43    3          fail               pass, 7,048
1,066.67   47    3          fail               pass, 7,174
1,066.67   48    2          pass               pass, 7,968
1,066.67   64    3          fail               pass, 7,625
1,066.67   72    3          fail               pass, 7,790
1,066.67   79    3          fail               pass, 7,086
1,000.0    2     2          pass               pass, 8,052
1,000.0    9     3          fail               pass, 7,181
1,000.0    21    3          fail               pass, 7,147
1,000.0    27    3          fail               pass, 7,242
1,000.0    29    3          fail               pass, 7,322
1,000.0    41    3          fail               pass, 7,373
1,000.0    50    3          fail               pass, 7,957
1,000.0    58    2          pass               pass, 7,927
1,000.0    61    3          fail               pass, 7,253
1,000.0    67    3          fail               pass, 7,106
=========  ====  =========  =================  ==============

The review also found that removing an entry at 0 in ``claim()`` lets two
releases of one claim, both answered released in uncertain order, go
unseen once a later grant brings the entry back to 0 (DR-41). Since
988c98c a grant or a release whose entry holds fewer than 0 claims in
every order of the decisions before it fails the run.

The new and changed checks were run on two faulty copies of the patched
RTL, built and run by hand with the mended bench (random seeds 1 to 16 at
both periods, races, directed and workload at 1,066.67 ps):

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Faulty slice
     - Runs failed
     - First failure
   * - a lane 1 release beside a lane 0 release of the same claim is also
       answered released (``freed_1`` without ``lane_0_hit_1``)
     - 25 of 35
     - 11 random runs "granted port P, whose entry holds -1 claims at most"
       (the DR-41 check), races "released port that holds no claim"
   * - frees leave half 0's entries valid
     - 34 of 35
     - "released port that holds no claim" or "granted port while a port of
       lower rank was free"; directed passes

No run changed its stimulus: the random run's traffic and the ring noise
are unchanged, and the phase step is taken only in the ring run's sweep
where the clocks' own drift does not reach an eighth. At 1,066.67 ps it is
never taken, so every run of the released configurations at 1,066.67 ps
drives the slice exactly as before.

3. Sign-off checks with the mended bench
----------------------------------------

Before the release run, the sign-off command ran the function checks of
the five configurations on the development build (``--only``, side by
side), four with the bench of 988c98c and the grade's bank with that of
de96b62, whose bench differs only in the lane readiness check. Every check passed, as given
in the following table. The bench's figures are those of ``runs/signoff.csv``
(1.737 allocations per cycle, 8 cycles of latency, 23,399 and 23,492
cycles, the same windows), so the record was not written again.

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - Configuration
     - Checks, all passed
     - Mutants caught (all, control)
   * - ``pra_bank``
     - bench, coverage, mutants
     - 30 of 30, 19 of 20 (104 survives)
   * - ``pra_top``
     - bench, coverage, mutants, faults (4 of 4)
     - 30 of 30, 20 of 20
   * - ``pra_top_counter_clear``
     - bench, coverage, mutants, faults (6 of 6)
     - 30 of 30, 20 of 20
   * - ``pra_top_1000``
     - bench, coverage, mutants, gatesim, faults (6 of 6)
     - 29 of 30, 20 of 20
   * - ``pra_bank_1000``
     - bench, coverage, mutants, gatesim (with the bench of de96b62)
     - 30 of 30, 19 of 20 (104 survives)

Lines and branches are 100 % covered in each.

The first three equal release 1.1's counts (release_4). At 1,000.0 ps the
ring run catches the three planted faults that it names
(``enable_skips_grant_queue``, ``counter_clear_release_1_0_rtl`` and
``counter_clear_lane_0_only``), as at 1,066.67 ps.

Mutant 25 of ``pra_top_1000`` survives: bit 11 of ``key_0`` stuck at 0
in the write buffer's hit compare of ``bank[7]``, so a probe whose key
differs from entry 0's only in that bit takes it as a hit. The grade's RTL
is release 1.1's, and at 1,066.67 ps the port_range run catches the same
mutant ("port 65511 not found although it is claimed"). At 1,000.0 ps the
stimulus differs, because the ring noise draws from the requests' random
stream, and no run meets the colliding pair. The released bench, built
with the same mutated design, misses it too: at 1,000.0 ps every run
passes with the mutant except the ring run and the random run with seed
2, which fail without it. The random run with seeds 1 to 80 at both
periods does not catch it either. The grade has no mutant figure of
release 1.1 to compare with, because its mutant check stopped on the
bench then.

A unit test of the write buffer was therefore written
(``make write-buffer-test``, commit 24d0b86). It holds a record at every
position against a newcomer one key bit away, on either lane and for both
values of each bit, and checks every record after every edge against a
reference model. It passes on the RTL in 11,314 cycles and fails on mutant
25 as planted in ``make write-buffer-test-bad`` ("bucket 950 slot 2 held
twice, again at position 30"). Run by hand on each of the 1,664
single-position compare faults (two lanes, 13 bits, both values, 32
positions), it failed on all of them; its first version, which did not
place a record at every position, passed 292.

4. Not checked and open
-----------------------

The counterexamples are not bench runs of the design files. The sign-off
command's bench takes twelve runs at most, and each design file lists
twelve, none of which may be removed. Seed 2 at 1,000.0 ps, a claim table
counterexample, is already a run of the grade. The sweep keeps the others.

Outside the ring run's sweep, ``ring_clk`` keeps one phase to ``clk`` in a
run at an exact ratio. The phase differs between runs, because the bench
draws its start (``ring_phase``, 0.3 to 2.2 ns) from the seed.

A grant queued behind a held one on a stalled lane still has no known
decision edge, so the other lane's grants are checked against both of its
possible partners until that lane is exact again. The claim bounds only
widen for a history effect whose order is sure (DR-44), so swapped
same-port outcomes of the two lanes pass where the two grants are
delivered out of decision order; the races run checks such pairs with the
links ready.

The sweep ran the RTL only, not the netlists, and only under Verilator.
