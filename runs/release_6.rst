release_6: release 1.3 from a clean checkout and an empty build folder
======================================================================

1. Run
------

A clean clone of commit 5f18c2d, made beside the project's working copy so
that the sign-off command's lock check compares the locked limits, with an
empty build folder, ran ``make signoff RELEASE=1`` from 04:24:29 to
08:05:05. Commit 5f18c2d holds the held ``PORT_BASE`` (commit 173cbed),
the SRAM derate of flat timing and a ``signoff/pending`` without rows. In
one command the run built the bank and the top from RTL through their ECO
stages to GDS, the counter clear ECO on that top, the 1,000 MHz grade's
timing ECOs with the grade's bank views and both GDS files, and the
six-bank derivative's top. It then ran the slice's chain (``pra_bank``,
``pra_top``, ``pra_top_counter_clear`` and the project's scripts after
each) beside the grade's chain (``pra_bank_1000``, ``pra_top_1000``), which
the derivative's chain (``pra_top_6bank``) followed, each whole sign-off
run at the release bars (``--release``, with the release-only planted
faults). For its first 40 minutes, short timing sessions of the hand-off
investigation and the hand-offs of handoff_11 on the development build ran
beside it.

The command ended with exit status 0 after **13,236 s (3 hours 41
minutes)**.

2. Results
----------

The six routed DEFs have the SHA-256 sums of the development build that
make_signoff_2 signed off, so every figure of make_signoff_2 and its runs
is a figure of this layout::

  03606134c2541f086ede08dd8a5f8f856754ae6f5a25292a54be200cf8b2672d  pra_bank/9_eco.def
  38a0fe0a6a211be2d6876f6b03fe4093bfdae769cbaaf84643477fc9b27e0cc8  pra_top/9_eco.def
  cd0d1219bc451df8ad9cd16c9a43cdd1da4a584eda17de3ad353ba430e8b7ed8  counter_clear/pra_top/10_eco.def
  7a28f6b0afff038e5a403c71ccb9dfcf8f70da13c8cfa6d851ff202981c65600  pra_bank_1000/10_eco.def
  17c659053c373da17c758c58b89ba006c8a487c49a39b00af597ac9bdaa3a030  pra_top_1000/11_eco.def
  67a46624f2b09417fb99d40779731e822b47654889246bb0d3846860e35052ad  pra_top_6bank/9_eco.def

The bank's two DEFs are also those of release_5. The last lines of the six
runs were::

  SIGNOFF PASS pra_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS pra_bank_1000: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS pra_top: 31 passed; not applicable: frozen, antenna, rebuilt
  SIGNOFF PASS pra_top_1000: 32 passed; not applicable: antenna, rebuilt
  SIGNOFF PASS pra_top_counter_clear: 33 passed; not applicable: antenna
  SIGNOFF PASS pra_top_6bank: 31 passed; not applicable: frozen, antenna, rebuilt

The sign-off command's figures of each run (``report.json``) are given in
the following table, in ps (setup at SS, hold as the worst of every
corner). Power and drop rest on the SRAM's abstract model and are
estimates.

==========================  =======  =======  =========  =======  ===========  =========
Run                         Setup    Hold     Power mW   Drop     Mutants,     Faults
                                                                  all/control
==========================  =======  =======  =========  =======  ===========  =========
bank_signoff_12             +73.0    +13.6    39.0       0.21 %   100/95 %     -
top_signoff_11              +30.0    +11.1    337.1      1.66 %   100/100 %    6 of 6
counter_clear_signoff_11    +29.1    +12.9    337.1      1.66 %   100/100 %    8 of 8
pra_bank_1000_signoff_7     +24.5    +13.6    40.0       0.22 %   100/95 %     -
pra_top_1000_signoff_8      +10.8    +12.9    346.3      1.74 %   96.7/100 %   8 of 8
six_bank_signoff_4          +46.8    +11.7    253.2      1.79 %   100/100 %    10 of 10
==========================  =======  =======  =========  =======  ===========  =========

Every figure equals that of the same configuration in make_signoff_2 and
pra_top_1000_signoff_7, and every ``record`` check passed. The bank's
control mutant 104 and the grade top's mutant 25 survive as before; the
project's bank port monitor and write buffer unit test, both in the chain,
catch them in this run.

Every project script passed, with each bad input failing as it must:
floorplan (bank utilization 55.3 %, channels 9.960 to 10.008 um), clock
tree, SLVT share (bank 9.8 %, grade bank 9.9 %, top 8.3 %), hold buffers
(bank 2.34 %, top 5.35 %), the ECO's refusal of a bad change list, the
scan flush of every configuration, the reset X-check, the bank monitor,
the write buffer and rejected-release unit tests, corridors (none in 19
regions), flat timing, the clock tables and capture. Flat timing with
extracted parasitics, in ps (setup at SS, hold at FF):

=========  ==================  ==================  ==================  ==================
Mode       ``pra_top``         Counter clear top   Grade               Derivative
=========  ==================  ==================  ==================  ==================
func       +38.1 / +12.9       +39.3 / +12.9       +21.0 / +12.9       +46.8 / +11.4
shift      +5,075.6 / +13.6    +5,076.6 / +13.6    +5,076.6 / +13.6    +5,255.6 / +11.6
capture    +5,072.9 / +10.8    +5,073.1 / +12.9    +5,073.1 / +12.9    +5,251.1 / +9.6
=========  ==================  ==================  ==================  ==================

The clock tables gave an insertion of 567.4 ps late at SS for the slice
and the grade and 530.1 ps for the derivative (limit 595), and a skew
across the hierarchy of 46.9 ps at SS and 30.9 ps at FF for the slice and
the grade and 50.1 and 27.9 ps for the derivative (limit 100).

3. Time
-------

From the files' times: the build steps took 7 minutes (04:24 to 04:31). The
bank's sign-off ended at 04:51 and the grade bank's at 05:00; the top's at
05:43 and the grade top's at 06:19; the counter clear top's at 07:03 and
the derivative's at 07:42, after which the derivative's scripts ran until
08:05. The command ran longer than release_5 (11,952 s) by the
derivative's chain.

4. Not checked
--------------

DRC ran on the sampled windows, antennas are not judged on ASAP7, and scan
capture is timed, not simulated. The hand-off views are not part of this
command. They were written and checked from this build by handoff_12
(slice and grade) and six_bank_handoff_4 (derivative).
