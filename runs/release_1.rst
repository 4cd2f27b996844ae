release_1: release 1.0 from a clean checkout and an empty build folder
=======================================================================

1. Run
------

A clean clone of commit 33719a2 with an empty build folder ran ``make
signoff RELEASE=1``. It built both levels from RTL through their ECO stages
to GDS, ran the whole sign-off of each at the release bars with the
release-only planted faults, and ran every project script after each
level. It ended without a failure after 7,615 s (2 hours 7 minutes), with
nothing else on the machine. ``make handoff`` and ``make handoff-bad``
followed (handoff_2).

A first attempt passed ``--record`` and ``--release`` together, which the
sign-off command refuses (``SIGNOFF ERROR: CI and releases compare figures
with the record``). ``make signoff RELEASE=1`` now passes ``--release``
alone, so the release runs are compared with the figures of bank_signoff_4
and top_signoff_3 and write none.

2. Results
----------

The steps and their results are given in the following table.

=================================  ==================================================  ===============
Step                               Result                                              Record
=================================  ==================================================  ===============
Bank, RTL to GDS, ECO, views       routed, 0 router violations, nothing to repair      this record
Bank, whole run at release         SIGNOFF PASS, 29 checks, goal 14,727 um2            bank_signoff_5
Bank floorplan and clock checks    all targets met, insertion 282.7 ps, skew 21.9 ps   this record
Bank SLVT share, hold buffers      9.8 %, 2.34 %                                       runs/checks.tsv
ECO change list refused            as it must                                          this record
Bank scan flush                    4 chains flushed                                    this record
Four-state reset simulation        PASS                                                this record
Top, RTL to GDS, ECO               routed, 0 router violations, nothing to repair      this record
Top, whole run at release          SIGNOFF PASS, 31 checks, 6 of 6 faults,             top_signoff_4
                                   goal 169,768 um2
Corridor overflow                  none in 19 regions                                  this record
Top SLVT share, hold buffers       5.8 %, 4.76 %                                       runs/checks.tsv
Top scan flush                     6 chains, 21,050 flops flushed                      this record
Flat timing and clock table        every limit met, bad cases fail as they must        flat_timing_4
Hand-off views                     22 files, every check passes                        handoff_2
=================================  ==================================================  ===============

The ECO stage of each level timed the routed layout and found nothing to
repair. Its figures in the layout's own mode (functional, with scan_en
free), before and after, are given in the following table in ps.

========  ==========  ==========  ==========  ==========  ==========================
Level     Setup SS    Hold SS     Setup FF    Hold FF     Slew, cap, fanout misses
========  ==========  ==========  ==========  ==========  ==========================
pra_bank  +55.3       +17.1       +212.8      +14.6       0, 0, 0
pra_top   +26.6       +37.7       +278.4      +12.6       0, 0, 0
========  ==========  ==========  ==========  ==========  ==========================

Both levels' routed DEFs are byte-equal to those of make_signoff_1, since
the layout repeats exactly at the pinned thread counts; the sign-off
figures therefore equal those of bank_signoff_4 and top_signoff_3.

3. Flat timing (flat_timing_4)
------------------------------

Flat timing of both levels with the sign-off command's netlists and
parasitics gave the figures of flat_timing_3: setup +41.1 ps at SS and hold
+11.7 ps at FF in functional mode, +5,188.5 and +12.7 ps in shift mode,
insertion 574.7 ps late at SS, and skew 42.1 ps at SS and 36.8 ps at FF.
The shares of the skew split are 16.5 and 21.0 ps between bank means, 20.7
ps inside a bank and 4.9 ps and none for the spine beyond the bank sinks.
The worst boundary hold at FF is +17.5 ps (``clear_start`` into
``bank[1]``) and +11.7 ps on ``scan_in`` into ``bank[0]``.

::

  clock_table: PASS insertion 574.7 ps, late at SS (limit 595)
  clock_table: PASS skew across the hierarchy 42.1 ps at func_slow (limit 100); bank means apart 16.5 ps, inside a bank 20.7 ps, spine beyond the bank sinks 4.9 ps (shares 40, 40, 20)
  clock_table: PASS spine to bank hold at func_fast worst +17.5 ps at bank[1].u_bank (control)

4. Not checked
--------------

CI was not run on the release commit in this session; the last timed CI
run is ci_1. The DRC deck ran on sampled windows, antennas are not judged
on ASAP7, and every figure that touches the SRAM is an estimate.
