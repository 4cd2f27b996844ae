release_4: both chains from a clean checkout and an empty build folder, alone
=============================================================================

1. Run
------

A clean clone of commit 60775df, made beside the project's working copy so
that the sign-off command's lock check compares the locked limits, with an
empty build folder, ran ``make signoff RELEASE=1`` from 21:44:30 to
01:18:20, with nothing else running on the machine (15 cores, 47 GB). In
one command it built release 1.0's bank and top from RTL through their ECO
stages to GDS, the release 1.1 counter clear ECO on that top, and the
1,000 MHz grade's timing ECOs on the released bank and the ECO'd top with
the grade's bank views and both GDS files (build steps 21:44:30 to about
21:50:45). It then ran the released chain (``pra_bank``, ``pra_top``,
``pra_top_counter_clear`` and the project's scripts after each) and the
grade's chain (``pra_bank_1000``, ``pra_top_1000`` and the project's
scripts after each) side by side, at eight and six sign-off jobs, each
whole sign-off run at the release bars (``--release``).

The command ended with exit status 2 after **12,830 s (3 hours 34
minutes)**, within the five hours, saying ``signoff: the run of
pra_bank_1000 pra_top_1000 failed``. The three released configurations
ended in SIGNOFF PASS; the grade's two ended in SIGNOFF FAIL at the release
bars on exactly their pending items (section 2). Memory stayed within the
machine: at most about 33 GB in use, seen at 23:03 while the top's and the
grade top's runs went side by side.

2. Results
----------

The steps and their results are given in the following table.

=================================  ==================================================  =========================
Step                               Result                                              Record
=================================  ==================================================  =========================
Routed DEFs of releases 1.0, 1.1   byte-equal to the three SHA-256 sums of release_2   this record
Grade's DEFs                       byte-equal to those of grade_signoff_1, release_3   this record
Bank, whole run at release         SIGNOFF PASS, 29 checks                             bank_signoff_9
Bank floorplan, clock, Vt, hold    all targets met, utilization 55.3 %, insertion      this record
buffers                            282.7 ps, skew 21.9 ps, SLVT 9.8 %, 2.34 %
ECO change list refused            as it must                                          this record
Bank scan flush, reset, monitor    4 chains flushed; PASS; 12 runs pass and the        this record
                                   planted fault fails
Top 1.0, whole run at release      SIGNOFF PASS, 31 checks, 6 of 6 faults              top_signoff_8
Corridor overflow                  none in 19 regions                                  this record
Top 1.0 SLVT, hold buffers         5.8 %, 4.76 %                                       this record
Top 1.0 scan flush                 6 chains flushed                                    this record
Top 1.0 flat timing, clock table,  every limit met, bad cases fail as they must        this record
capture
ECO, whole run at release          SIGNOFF PASS, 33 checks                             counter_clear_signoff_8
ECO'd top SLVT, hold buffers       5.8 %, 4.76 %                                       this record
ECO'd top scan flush               6 chains flushed                                    this record
ECO'd top flat timing, clock       every limit met in func, shift and capture          this record
table, capture
Grade bank, whole run at release   SIGNOFF FAIL, 26 passed; bench, coverage,           pra_bank_1000_signoff_4
                                   mutants, gatesim failed, each a pending item
Grade bank clock, Vt, hold         insertion 282.7 ps, skew 21.9 ps, SLVT 9.9 %,       this record
buffers                            2.34 %
Grade top, whole run at release    SIGNOFF FAIL, 26 passed; bench, coverage,           pra_top_1000_signoff_4
                                   mutants, gatesim, faults (the pending items) and
                                   levels failed
Grade top SLVT, hold buffers       5.8 %, 4.76 %                                       this record
Grade scan flush                   6 chains flushed                                    this record
Grade flat timing, clock table,    every limit met in func, shift and capture          this record
capture
=================================  ==================================================  =========================

The routed DEFs have these SHA-256 sums, all five equal to release_3's and
the first three to release_2's::

  03606134c2541f086ede08dd8a5f8f856754ae6f5a25292a54be200cf8b2672d  pra_bank/9_eco.def
  afee35bdaf12d095d40746499bc39a5f392be3ad035c083b2bb250a1ed984c71  pra_top/9_eco.def
  392b332f0a280776c84aa661c1667d8d27c462f8fd8113b34e2544a7a25f7e08  counter_clear/pra_top/10_eco.def
  7a28f6b0afff038e5a403c71ccb9dfcf8f70da13c8cfa6d851ff202981c65600  pra_bank_1000/10_eco.def
  7d1772e1aa97675a6ddc64a06fbafb7125341765a93f77f74da6a48348450711  pra_top_1000/11_eco.def

The sign-off command's figures of each run (``report.json``), in ps (setup
at SS, hold as the worst of every corner):

==========================  =======  =======  =========  =========  ==================
Run                         Setup    Hold     Power mW   Drop       Verdict
==========================  =======  =======  =========  =========  ==================
bank_signoff_9              +73.0    +13.6    39.0       0.21 %     PASS, 29 checks
top_signoff_8               +31.2    +7.9     336.7      1.57 %     PASS, 31 checks
counter_clear_signoff_8     +30.5    +10.7    336.7      1.57 %     PASS, 33 checks
pra_bank_1000_signoff_4     +24.5    +13.6    40.0       0.22 %     FAIL (pending)
pra_top_1000_signoff_4      +24.5    +10.7    345.8      1.64 %     FAIL (pending)
==========================  =======  =======  =========  =========  ==================

Power and drop rest on the SRAM's abstract model and are estimates. The
grade's runs list capture as a third mode; their capture slacks equal
their shift slacks (bank +9,024.5 / +13.6 ps, top +5,187.5 / +10.7 ps).

The grade's runs at the release bars end in SIGNOFF FAIL, not OPEN, since
with ``--release`` nothing may be open and every item of
``signoff/pending`` counts as failed. The failed items are exactly the
pending rows: the ring run (``no clear with symbol 5 in eighth 0 of the
core period``, cycle 54,319) and the random run with seed 2 (``entry bank
7 bucket 841 fp 76d0 holds 0 claims``, cycle 6,556) of the locked bench,
gate simulation of those two runs on both netlists, coverage and the
mutant check that stop on the random run, and at the top the three planted
faults that only the ring run catches. The top's ``levels`` check fails
because the bank's report under it says FAIL. Every layout, timing (func,
shift and capture), power, drop, DRC, LVS, equivalence, frozen, goal and
record check of both grade levels passes.

Flat timing with extracted parasitics, in ps (setup at SS, hold at FF):

===================  ==================  ==================  ==================
Mode                 Release 1.0 top     ECO'd top (1.1)     Grade (1.2)
===================  ==================  ==================  ==================
func                 +41.1 / +11.7       +41.6 / +12.7       +24.5 / +12.7
shift                +5,188.5 / +12.7    +5,188.4 / +12.7    +5,188.4 / +12.7
capture              +5,182.6 / +10.4    +5,183.1 / +12.6    +5,183.1 / +12.6
ring to core hold,   +39.4               +15.8               +15.8
capture, FF
===================  ==================  ==================  ==================

The clock table of each gave insertion 574.7 to 574.8 ps (limit 595) and
skew across the hierarchy 42.1 to 42.3 ps at SS and 36.8 ps at FF (limit
100), the same in the capture scenes; each bad case of the clock table,
flat timing and capture scripts failed as it must. Every figure repeats
release_3's.

The SLVT and hold-buffer scripts now have their ECO'd top rows in
``runs/checks.tsv`` from this run (5.8 % and 4.76 %, stage 10_eco).

3. Time
-------

From the report folders' times: the build steps took about 6 minutes
(21:44:30 to 21:50:45); the bank's sign-off 22 minutes (21:50 to 22:12) and
release 1.0's top 60 (22:13 to 23:13), the project's scripts after each
taking the rest until the ECO's run began at 23:42; the ECO's run took 71
minutes (23:42 to 00:52) and its scripts until 01:18. Beside them, the
grade's bank took 30 minutes (21:50 to 22:20) and its top 89 (22:20 to
23:49), and the grade's chain ended with its scripts at about 00:16
(the last file of its capture timing). The
released chain is the longer one and sets the command's time.

4. Not checked
--------------

The grade's hand-off was not made from this build, since its sign-off
reports here say FAIL (the release bars) and the hand-off takes PASS, or
OPEN for the grade; handoff_6, on the development build whose grade DEFs
are byte-equal to these, stands. The DRC deck ran on sampled windows,
antennas are not judged on ASAP7, and every figure that touches the SRAM
is an estimate.
