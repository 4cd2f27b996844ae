release_3: both chains from a clean checkout and an empty build folder
=======================================================================

1. Run
------

A clean clone of commit cc29bed, made beside the project's working copy so
that the sign-off command's lock check compares the locked limits, with an
empty build folder, ran ``make signoff RELEASE=1``. In one command it built
release 1.0's bank and top from RTL through their ECO stages to GDS, the
release 1.1 counter clear ECO on that top, and the 1,000 MHz grade's
timing ECOs on the released bank and the ECO'd top with the grade's bank
views and both GDS files (build steps: 15:47 to 15:58). It then ran the
released chain (``pra_bank``, ``pra_top``, ``pra_top_counter_clear`` and
the project's scripts after each) and the grade's chain (``pra_bank_1000``,
``pra_top_1000`` and the project's scripts after each) side by side, at
eight and six sign-off jobs, each whole sign-off run at the release bars.
The command ended with exit status 2 after 15,669 s (4 hours 21 minutes),
saying ``signoff: the run of pra_bank_1000 pra_top_1000
pra_top_counter_clear failed``.

The run is **not** a clean release run. At 18:19, after the grade's chain
had ended, two further whole sign-off runs of the grade's configurations
(without ``--release``, at three and four jobs, meant to give the grade's
hand-off an OPEN report from this build) were started in the same build
folder beside the counter clear ECO's run. The three together took the
machine's 47 GB: the kernel's out-of-memory killer stopped the ECO's
sign-off process (12.1 GB resident) at 19:35, after its ``goals`` check, and make
reported ``signoff-counter-clear ... Killed``. The two extra runs were then
stopped unfinished and the grade's folders restored from copies of the
release-bar runs. Every check of the ECO's run that had printed a result
had passed (frozen, clocks, constrained, exceptions, sdc, grid, macros,
power, mutants, ir, routing, drc, levels, goals); its faults, bench, record
and the rest had not reported.

The counter clear ECO's whole sign-off at the release bars was then run
again alone in the same build folder, ``make signoff-counter-clear
SIGNOFF_ARGS=--release`` (section 2).

2. Results
----------

The steps and their results are given in the following table.

=================================  ==================================================  =========================
Step                               Result                                              Record
=================================  ==================================================  =========================
Routed DEFs of releases 1.0, 1.1   byte-equal to the three SHA-256 sums of release_2   this record
Grade's DEFs                       byte-equal to those of grade_signoff_1              this record
Bank, whole run at release         SIGNOFF PASS, 29 checks, record 20 of 20            bank_signoff_8
Bank floorplan, clock, Vt, hold    all targets met, utilization 55.3 %, insertion      this record
buffers                            282.7 ps, skew 21.9 ps, SLVT 9.8 %, 2.34 %
ECO change list refused            as it must                                          this record
Bank scan flush, reset, monitor    4 chains flushed; PASS; 12 runs pass and the        this record
                                   planted fault fails
Top 1.0, whole run at release      SIGNOFF PASS, 31 checks, 6 of 6 faults,             top_signoff_7
                                   record 21 of 21
Corridor overflow                  none in 19 regions                                  this record
Top 1.0 SLVT, hold buffers         5.8 %, 4.76 %                                       this record
Top 1.0 scan flush                 6 chains, 21,050 flops                              this record
Top 1.0 flat timing, clock table,  every limit met, bad cases fail as they must        this record
capture
ECO, whole run at release          killed by the out-of-memory killer (section 1)      counter_clear_signoff_6
ECO, run again alone at release    SIGNOFF PASS, 33 checks, 8 of 8 faults,             counter_clear_signoff_7
                                   record 21 of 21, 7 of 7 goals
ECO'd top SLVT, hold buffers       5.8 %, 4.76 %                                       this record
ECO'd top scan flush               6 chains, 21,050 flops                              this record
ECO'd top flat timing, clock       every limit met in func, shift and capture          this record
table, capture
Grade bank, whole run at release   SIGNOFF FAIL, 26 passed; bench, coverage,           pra_bank_1000_signoff_3
                                   mutants, gatesim failed, each a pending item
Grade bank clock, Vt, hold         insertion 282.7 ps, skew 21.9 ps, SLVT 9.9 %,       this record
buffers                            2.34 %
Grade top, whole run at release    SIGNOFF FAIL, 26 passed; bench, coverage,           pra_top_1000_signoff_3
                                   mutants, gatesim, faults (the pending items) and
                                   levels failed
Grade top SLVT, hold buffers       5.8 %, 4.76 %                                       this record
Grade scan flush                   6 chains, 21,050 flops                              this record
Grade flat timing, clock table,    every limit met in func, shift and capture          this record
capture
=================================  ==================================================  =========================

The routed DEFs have these SHA-256 sums, the first three equal to release_2's::

  03606134c2541f086ede08dd8a5f8f856754ae6f5a25292a54be200cf8b2672d  pra_bank/9_eco.def
  afee35bdaf12d095d40746499bc39a5f392be3ad035c083b2bb250a1ed984c71  pra_top/9_eco.def
  392b332f0a280776c84aa661c1667d8d27c462f8fd8113b34e2544a7a25f7e08  counter_clear/pra_top/10_eco.def
  7a28f6b0afff038e5a403c71ccb9dfcf8f70da13c8cfa6d851ff202981c65600  pra_bank_1000/10_eco.def
  7d1772e1aa97675a6ddc64a06fbafb7125341765a93f77f74da6a48348450711  pra_top_1000/11_eco.def

The last two equal those of the development build that grade_signoff_1
signed off, so its figures are of these layouts.

The grade's runs at the release bars end in SIGNOFF FAIL, not OPEN: with
``--release`` nothing may be open, so every item of ``signoff/pending``
counts as failed. The failed items are exactly the pending rows: the ring
run and the random run with seed 2 of the locked bench, gate simulation of
those two runs on both netlists, coverage and the mutant check that stop
on the random run, and at the top the three planted faults that only the
ring run catches. The top's ``levels`` check fails because the bank's
report under it says FAIL. Every layout, timing (func, shift and capture),
power, drop, DRC, LVS, equivalence, frozen, goal and record check of both
grade levels passes. The grade's figures repeat grade_signoff_1's: setup
+24.5 ps at both levels, hold +13.6 ps (bank) and +10.7 ps (top), 345.8 mW
(estimate).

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
100); each bad case of the clock table, flat timing and capture scripts
failed as it must.

3. Time
-------

The build steps took 11 minutes. From the report folders' times, the
bank's sign-off took about 18 minutes and release 1.0's top about 59, with
the project's checks after each; the grade's bank and top took about 27
and 85 minutes beside them, and the grade's chain ended at 18:18. The
ECO's run started at 17:46 and was killed at 19:35, slowed by the extra
runs; the command's 4 hours 21 minutes include it. The ECO's run again
alone took 4,232 s (70 minutes) and ended in SIGNOFF PASS, 33 checks,
8 of 8 faults, record 21 of 21, 7 of 7 goals (counter_clear_signoff_7). A clean run of both chains side by side at eight
and six jobs, with nothing else on the machine, is expected within the
five hours from these times, but it has not been made.

4. Not checked
--------------

No clean ``make signoff RELEASE=1`` of both chains exists at this commit:
the ECO's run in it was killed, and its PASS comes from a run of that
configuration alone in the same build folder. The grade's hand-off was not
made from this build, since its sign-off reports here say FAIL (the release
bars) and the hand-off takes PASS, or OPEN for the grade; handoff_6, on the
development build whose grade DEFs are byte-equal to these, stands. The
DRC deck ran on sampled windows, antennas are not judged on ASAP7, and
every figure that touches the SRAM is an estimate.
