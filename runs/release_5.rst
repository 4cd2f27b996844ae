release_5: release 1.2 from a clean checkout and an empty build folder
=====================================================================

1. Run
------

A clean clone of commit 28ade8d, made beside the project's working copy so
that the sign-off command's lock check compares the locked limits, with an
empty build folder, ran ``make signoff RELEASE=1`` from 03:36:46 to
06:55:58. Commit 28ade8d holds the mended testbench and model
(bench_mend_1) and a ``signoff/pending`` without rows. In one command the
run built release 1.0's bank and top from RTL through their ECO stages to
GDS, the release 1.1 counter clear ECO on that top, and the 1,000 MHz
grade's timing ECOs with the grade's bank views and both GDS files (03:36:46
to 03:42:40). It then ran the released chain (``pra_bank``, ``pra_top``,
``pra_top_counter_clear`` and the project's scripts after each) and the
grade's chain (``pra_bank_1000``, ``pra_top_1000`` and the project's scripts
after each) side by side, each whole sign-off run at the release bars
(``--release``, with the release-only planted faults).

The command ended with exit status 0 after **11,952 s (3 hours 19
minutes)**, within the five hours. For the first 23 minutes the sign-off
command's fault checks of the grade's top and of the ECO, started before
the release run, ran beside it (bench_mend_1), and short simulations of
faulty write buffer copies ran beside it until about 04:35.

2. Results
----------

The steps and their results are given in the following table.

=================================  ==================================================  =========================
Step                               Result                                              Record
=================================  ==================================================  =========================
Routed DEFs, all five              byte-equal to release_4's SHA-256 sums              this record
Bank, whole run at release         SIGNOFF PASS, 29 checks                             bank_signoff_10
Bank floorplan, clock, Vt, hold    all targets met, utilization 55.3 %, skew 21.9      this record
buffers                            ps, SLVT 9.8 %, hold buffers 2.34 %
ECO change list refused            as it must                                          this record
Bank scan flush, reset, monitor    4 chains flushed; PASS; 12 runs pass and the        this record
                                   planted fault (mutant 104's change) fails
Top 1.0, whole run at release      SIGNOFF PASS, 31 checks, 6 of 6 faults              top_signoff_9
Corridors, top 1.0 SLVT, hold      none in 19 regions; 5.8 %, 4.76 %; 6 chains         this record
buffers, scan flush                flushed
Top 1.0 flat timing, clock table,  every limit met, bad cases fail as they must        this record
capture
ECO, whole run at release          SIGNOFF PASS, 33 checks, 8 of 8 faults              counter_clear_signoff_9
ECO'd top SLVT, hold buffers,      5.8 %, 4.76 %, 6 chains flushed                     this record
scan flush
ECO'd top flat timing, clock       every limit met in func, shift and capture          this record
table, capture
Grade bank, whole run at release   SIGNOFF PASS, 30 checks                             pra_bank_1000_signoff_5
Grade bank clock, Vt, hold         skew 21.9 ps, SLVT 9.9 %, hold buffers 2.34 %       this record
buffers
Grade top, whole run at release    SIGNOFF PASS, 32 checks, 8 of 8 faults              pra_top_1000_signoff_5
Grade top SLVT, hold buffers,      5.8 %, 4.76 %, 6 chains flushed                     this record
scan flush
Grade flat timing, clock table,    every limit met in func, shift and capture          this record
capture
=================================  ==================================================  =========================

The routed DEFs have the SHA-256 sums of release_4::

  03606134c2541f086ede08dd8a5f8f856754ae6f5a25292a54be200cf8b2672d  pra_bank/9_eco.def
  afee35bdaf12d095d40746499bc39a5f392be3ad035c083b2bb250a1ed984c71  pra_top/9_eco.def
  392b332f0a280776c84aa661c1667d8d27c462f8fd8113b34e2544a7a25f7e08  counter_clear/pra_top/10_eco.def
  7a28f6b0afff038e5a403c71ccb9dfcf8f70da13c8cfa6d851ff202981c65600  pra_bank_1000/10_eco.def
  7d1772e1aa97675a6ddc64a06fbafb7125341765a93f77f74da6a48348450711  pra_top_1000/11_eco.def

The last lines of the five runs were::

  SIGNOFF PASS pra_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS pra_bank_1000: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS pra_top: 31 passed; not applicable: frozen, antenna, rebuilt
  SIGNOFF PASS pra_top_1000: 32 passed; not applicable: antenna, rebuilt
  SIGNOFF PASS pra_top_counter_clear: 33 passed; not applicable: antenna

The sign-off command's figures of each run (``report.json``) are given in
the following table, in ps (setup at SS, hold as the worst of every
corner). Power and drop rest on the SRAM's abstract model and are
estimates.

==========================  =======  =======  =========  =======  ==================  ==========
Run                         Setup    Hold     Power mW   Drop     Mutants (all,       Coverage
                                                                  control)
==========================  =======  =======  =========  =======  ==================  ==========
bank_signoff_10             +73.0    +13.6    39.0       0.21 %   30/30, 19/20        100, 100 %
top_signoff_9               +31.2    +7.9     336.7      1.57 %   30/30, 20/20        100, 100 %
counter_clear_signoff_9     +30.5    +10.7    336.7      1.57 %   30/30, 20/20        100, 100 %
pra_bank_1000_signoff_5     +24.5    +13.6    40.0       0.22 %   30/30, 19/20        100, 100 %
pra_top_1000_signoff_5      +24.5    +10.7    345.8      1.64 %   29/30, 20/20        100, 100 %
==========================  =======  =======  =========  =======  ==================  ==========

Every mutant count of the three released configurations equals release_4's.
The bank's control mutant 104 survives as before, and the project's bank
port monitor catches it in this run. The grade top's mutant 25 survives
(bench_mend_1), and the write buffer unit test of commit 24d0b86, which
catches it, was not yet part of ``make signoff`` at 28ade8d. Every bench
figure is within the record (1.737 allocations per cycle, 8 cycles of
latency), so ``record`` passed in each run. At the grade's period the ring
run caught the three planted faults that it names, the grade's ring run
and random run with seed 2 passed, and both grade levels' ``levels``
checks passed.

Flat timing with extracted parasitics, in ps (setup at SS, hold at FF),
repeats release_4's figures:

===================  ==================  ==================  ==================
Mode                 Release 1.0 top     ECO'd top (1.1)     Grade (1.2)
===================  ==================  ==================  ==================
func                 +41.1 / +11.7       +41.6 / +12.7       +24.5 / +12.7
shift                +5,188.5 / +12.7    +5,188.4 / +12.7    +5,188.4 / +12.7
capture              +5,182.6 / +10.4    +5,183.1 / +12.6    +5,183.1 / +12.6
ring to core hold,   +39.4               +15.8               +15.8
capture, FF
===================  ==================  ==================  ==================

The clock tables gave insertion 574.7 to 574.8 ps (limit 595) and skew
across the hierarchy 42.1 to 42.3 ps at SS and 36.8 ps at FF (limit 100),
the same in the capture scenes. Each bad case of the clock table, flat
timing, capture, floorplan, ECO and bank monitor scripts failed as it must.
The scripts' figures in ``runs/checks.tsv`` did not change.

3. Time
-------

From the report folders' times: the build steps took 6 minutes; the bank's
sign-off 23 minutes (03:42 to 04:06) and release 1.0's top 59 (04:06 to
05:05), the project's scripts after each taking the rest until the ECO's
run began at 05:33; the ECO's run took 62 minutes (05:33 to 06:35) and its
scripts until 06:56. Beside them, the grade's bank took 33 minutes (03:42
to 04:15) and its top 91 (04:15 to 05:46), followed by its scripts. The
released chain sets the command's time.

4. Not checked
--------------

The write buffer unit test (``make write-buffer-test``) was added after
28ade8d and is not part of this run; it runs in CI (ci_8). DRC ran on the
sampled windows, antennas are not judged on ASAP7, and scan capture is
timed, not simulated.
