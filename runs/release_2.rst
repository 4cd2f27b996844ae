release_2: release 1.1 from a clean checkout and an empty build folder
=======================================================================

1. Run
------

A clean clone of commit bf74b8e, made beside the project's working copy so
that the sign-off command's lock check compares the locked limits, with an
empty build folder, ran ``make signoff RELEASE=1``. In one command it built
both levels of release 1.0 from RTL through their ECO stages to GDS, ran
the bank's whole sign-off at the release bars and the project's bank
scripts, ran the top's whole sign-off at the release bars and the project's
top scripts (flat timing, clock table, capture timing and their bad
inputs), then patched a copy of the RTL and testbench with
``eco/counter_clear/``, ran the counter clear ECO stage on the top just
built, the ECO's whole sign-off at the release bars with its release-only
faults, and the ECO'd top's scan flush, flat timing, clock table and
capture timing. It ended with exit status 0 after 10,211 s (2 hours 50
minutes), with nothing else running on the machine. The three sign-off runs
are recorded as bank_signoff_7, top_signoff_6 and counter_clear_signoff_5;
``make handoff`` followed on the same build (handoff_5).

2. Results
----------

The steps and their results are given in the following table.

=================================  ==================================================  =======================
Step                               Result                                              Record
=================================  ==================================================  =======================
Bank, RTL to GDS, ECO, views       routed, 0 router violations, nothing to repair      this record
Bank, whole run at release         SIGNOFF PASS, 29 checks, record 20 of 20,           bank_signoff_7
                                   goal 14,727 um2
Bank floorplan and clock checks    all targets met, utilization 55.3 %, insertion      this record
                                   282.7 ps, skew 21.9 ps
Bank SLVT share, hold buffers      9.8 %, 2.34 %                                       runs/checks.tsv
ECO change list refused            as it must                                          this record
Bank scan flush                    4 chains flushed                                    this record
Four-state reset simulation        PASS                                                this record
Bank port monitor                  12 runs pass, the planted fault fails as it must    this record
Top, RTL to GDS, ECO               routed, 0 router violations, nothing to repair      this record
Top, whole run at release          SIGNOFF PASS, 31 checks, 6 of 6 faults,             top_signoff_6
                                   record 21 of 21, goal 169,768 um2
Corridor overflow                  none in 19 regions                                  this record
Top SLVT share, hold buffers       5.8 %, 4.76 %                                       runs/checks.tsv
Top scan flush                     6 chains, 21,050 flops flushed                      this record
Flat timing and clock table, 1.0   every limit met, bad cases fail as they must        this record
Capture timing, 1.0, both levels   no negative slack, bad cases fail as they must      this record
Counter clear ECO stage            707 cells copied, 597 removed, repair round of 41,  this record
                                   0 router violations
ECO, whole run at release          SIGNOFF PASS, 33 checks, 8 of 8 faults,             counter_clear_signoff_5
                                   record 21 of 21, 7 of 7 goals
ECO'd top scan flush               6 chains, 21,050 flops flushed                      this record
Flat timing, clock table, capture  every limit met in func, shift and capture          this record
of the ECO'd top
=================================  ==================================================  =======================

The sign-off command's last lines for each configuration were::

  SIGNOFF PASS pra_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS pra_top: 31 passed; not applicable: frozen, antenna, rebuilt
  PASS  lock         1 of 1 items passed, 0 s
  PASS  frozen       7 of 7 items passed, 228 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  faults       8 of 8 items passed, 780 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS pra_top_counter_clear: 33 passed; not applicable: antenna

The sign-off figures equal those of the records that the release runs are
compared with: bank setup +73.0 ps and hold +13.6 ps (bank_signoff_4), top
+31.2 and +7.9 ps (top_signoff_3), ECO'd top +30.5 and +10.7 ps
(counter_clear_signoff_3). The bank's control mutants read 19 of 20 caught,
with mutant 104 set aside by the command, as in every earlier run; the
top's and the ECO's read 20 of 20. The ECO's frozen figures are 740 cells
added, 597 removed, 4 resized, none moved and 1,700 nets rerouted, each
within its goal, and its ports, pins, pin order, outline, clock tree and
placement read 0 changes. Power (336.7 mW for the top) and static drop rest
on the SRAM's abstract model and are estimates.

The routed DEFs of both levels and of the ECO'd top (``pra_bank/9_eco``,
``pra_top/9_eco``, ``counter_clear/pra_top/10_eco``) are byte-equal to those
of the build folder rebuilt from commit 3ce2b44 for counter_clear_signoff_3,
since every stage repeats exactly at the pinned thread counts.
Their SHA-256 sums (``sha256sum`` in the build folder) are kept here so
that a later rebuild can be compared::

  03606134c2541f086ede08dd8a5f8f856754ae6f5a25292a54be200cf8b2672d  pra_bank/9_eco.def
  afee35bdaf12d095d40746499bc39a5f392be3ad035c083b2bb250a1ed984c71  pra_top/9_eco.def
  392b332f0a280776c84aa661c1667d8d27c462f8fd8113b34e2544a7a25f7e08  counter_clear/pra_top/10_eco.def

Release_1's DEFs are not on this machine and no sum of them was kept, so
their byte equality with these was not checked. Every figure of release
1.0's top that the record keeps is repeated to its last digit (setup
0.031218 ns, hold 0.007924 ns, 433,732 um of wire, 336.696 mW, 23,876
synthesized cells), and so are the bank's.

3. ECO stage figures
--------------------

The stage's figures in the layout's own mode (functional, with ``scan_en``
free) are given in the following table in ps.

=========================  ==========  ==========  ==========  ==========  ==========================
Layout                     Setup SS    Hold SS     Setup FF    Hold FF     Slew, cap, fanout misses
=========================  ==========  ==========  ==========  ==========  ==========================
pra_bank ``9_eco``         +55.33      +17.08      +212.79     +14.59      0, 0, 0
pra_top ``9_eco``          +26.56      +37.67      +278.40     +12.57      0, 0, 0
ECO'd top ``10_eco``       +26.50      +38.04      +278.32     +12.57      0, 0, 0
=========================  ==========  ==========  ==========  ==========  ==========================

In shift mode the stage read +5,082.21 ps setup at SS and +2.88 ps hold at
FF on the ECO'd top (``reports/10_eco.modes.rpt``). The 2.88 ps path is
the ring-to-core crossing from ``u_ring_node.core_write`` through the new
cell ``cc__30749_`` (OA332x1) into the D pin of ``u_config.ring_status[0]``.
Three inputs of that cell (A1, B1 and C1) are driven by the one net of
``core_write``'s QN, and the layout tool's timer takes inputs that switch
together as switching faster: ``report_dcalc`` gives the C1 arc 33.45 ps
from its table at FF and the path 10.24 ps, both in a session of the FF
corner alone and in the stage's session of two corners. Flat timing reads
25.3 ps for the cell at FF in capture, and it and the sign-off command's FF
session in shift give the path +15.8 ps. The next paths in the stage's
list hold by +12.57 ps and more. In capture, where the D pin captures, the
clock arrivals of this path are those of shift within 0.7 ps, so with the
stage's faster delay its hold would still be about +2.9 ps. The shift
figure that counter_clear_eco_1 gives for the stage (+12.57 ps) is that of
the released layout, not of the ECO'd one.

4. Flat timing
--------------

Flat timing of release 1.0's top with the eight banks gave the figures of
flat_timing_4 (func: +41.1 ps setup at SS, +11.7 ps hold at FF; shift:
+5,188.5 and +12.7 ps; insertion 574.7 ps, skew 42.1 ps at SS and 36.8 ps
at FF), and capture timing gave +5,182.6 ps setup at SS and +10.4 ps hold
at FF, with the ring-to-core crossings holding by +39.4 ps at FF, as in
flat_timing_capture_1.

Flat timing of the ECO'd top gave the figures of counter_clear_eco_1, in
ps:

=========  ==========  ==========  =================================================
Mode       Setup SS    Hold FF     Other
=========  ==========  ==========  =================================================
func       +41.6       +12.7       to ``gnt*`` +208.5 / +48.1, from ``req*`` +41.6 /
                                   +16.2
shift      +5,188.4    +12.7       0 unannotated nets
capture    +5,183.1    +12.6       ring to core hold +15.8 at FF, core to ring +44.4
=========  ==========  ==========  =================================================

::

  capture timing: PASS, no negative slack
  clock_table: PASS insertion 574.8 ps, late at SS (limit 595)
  clock_table: PASS skew across the hierarchy 42.3 ps at func_slow (limit 100)
  clock_table: PASS skew across the hierarchy 36.8 ps at func_fast (limit 100)
  clock_table: NOTE insertion 592.1 ps, late at SS in capture, reported only (the 595 ps limit is that of clk)
  clock_table: PASS skew across the hierarchy 42.3 ps at capture_slow (limit 100)

5. Project checks on the ECO'd top
----------------------------------

``make signoff`` runs the SLVT share and hold-buffer checks on release 1.0's
top only. After release_2 had ended, both scripts ran in its build folder
on the ECO'd top's DEF (``build/counter_clear/pra_top/10_eco.def``, without
``--record``)::

  check_vt_mix: PASS slvt_share 5.8% of 39258 cells (RVT 32101, LVT 4890, SLVT 2267; limit 35%)
  check_hold_buffers: PASS hold_buffer_share 4.76% (3249 buffers, 266.6 of 5606.1 um2; limit under 8%)

The corridor overflow check reads the global route, which the ECO keeps,
so release 1.0's figure (none in 19 regions) stands for release 1.1.

6. Not checked
--------------

The DRC deck ran on sampled windows (36 of 154 for the bank, 344 of 1,717
for the top), antennas are not judged on ASAP7, scan capture is timed but
not simulated, and every figure that touches the SRAM is an estimate.
Whether flat timing and the sign-off command take inputs that switch
together into account was not found out; their delay for the OA332x1 cell
is larger than the stage's, and the stage's faster figure still holds.
The capture figure of about +2.9 ps with the faster delay is reasoned from
the clock arrivals, not timed.
