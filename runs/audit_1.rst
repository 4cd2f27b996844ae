audit_1: figures of the README and the integration notes against release 1.0
=============================================================================

1. Run
------

Every figure of ``README.rst`` and ``doc/integration.rst`` (with the
hand-off section that it includes) was read against the records in
``runs/``, ``runs/runs.csv`` and ``runs/checks.tsv`` and against the build
of release_1 on commit 33719a2: the sign-off reports of bank_signoff_5 and
top_signoff_4, the floorplan and clock tree checks and the top's clock
report of release_1, its scan flushes, the flat timing folder of
flat_timing_4 and the hand-off folder of handoff_2.

Bank and pin positions were read from the final DEF of each level, whose
SHA-256 equal the inputs listed in the two sign-off reports. The SLVT share,
the hold-buffer share and the corridor overflow were read again with the
project's own scripts on the same DEFs and congestion report, without
``--record``, and give the figures of ``runs/checks.tsv`` and release_1.
The Liberty differences were recomputed from the port tables that handoff_2
wrote. No layout, sign-off or hand-off step was run.

::

  SIGNOFF PASS pra_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS pra_top: 31 passed; not applicable: frozen, antenna, rebuilt
  check_floorplan: PASS utilization  55.3% of 14188 um2 (target 54.0 +- 2.0)
  check_floorplan: PASS scan_chains  4 chains of 453, 453, 453, 450 flops, 0 of 1809 flops off chain
  check_vt_mix: PASS slvt_share 9.8% of 17277 cells (RVT 12391, LVT 3190, SLVT 1696; limit 35%)
  check_hold_buffers: PASS hold_buffer_share 4.76% (3246 buffers, 266.3 of 5593.3 um2; limit under 8%)
  corridor overflow: PASS, no overflow in 19 regions

2. Findings
-----------

The README's release table gave 27 and 30 checks, the counts of
bank_signoff_4 and top_signoff_3. The release runs pass 29 and 31, because
they also judge the comparison with the record and, in the bank, the
outline goal. The utilization row gave 54.8 % placed from bank_place_1, a
run on an older, uncommitted tree. The floorplan check of release_1 reads
55.3 % of the bank's core on the placed bank. The channel row named
top_place_1, a trial placement, for figures that the signed-off layout
gives. The shift setup slack of 5,188.5 ps was given as 5,188 ps, and the
README named no run for the cell counts, the spine's share of the skew, the
DRC windows or the surviving mutant.

The values that changed are given in the following table.

=============================  ============================  ==============================
Figure                         Before                        After
=============================  ============================  ==============================
Bank checks at release         27 (bank_signoff_4)           29 (bank_signoff_5)
Top checks at release          30 (top_signoff_3)            31 (top_signoff_4)
Bank utilization, placed       54.8 % (bank_place_1)         55.3 % (release_1)
Flat setup slack, shift        +5,188 ps                     +5,188.5 ps (flat_timing_4)
Bank hold, Targets             not given                     13.6 ps (bank_signoff_5)
Unmatched Liberty groups       324 to 512 ps (handoff_1)     276 to 512 ps (handoff_2)
=============================  ============================  ==============================

The integration notes named bank_signoff_4, top_signoff_3, flat_timing_2
and flat_timing_3 for figures that the release runs repeat exactly, and
bank_place_1, bank_route_1, top_route_1 and scan_flush_top_1 for figures
that release_1 repeats. Every value was equal, so only the run names
changed. The included hand-off section still describes handoff_1, whose
views came from ``8_route``. The release views of handoff_2 come from
``9_eco``, which a sentence ahead of the section now says. That section also
gives the unmatched Liberty groups (``rst_n``, ``ring_rst_n`` and
``slice_id``) as 324 to 512 ps better in the view. The port tables of
handoff_2 give 275.8 ps for ``rst_n`` at FF, so the range is 276 to 512 ps.
The integration notes now give the release range ahead of the section, but
``doc/integration_views.rst`` itself is not changed here, so its two stale
statements stay open.

The figures checked are given in the following table. A row stands for a
table or a group of figures where all of them share a source.

===========================  ====================  ========================  ============================================  =================================
Figure                       Document, section     Value                     Run                                           Result
===========================  ====================  ========================  ============================================  =================================
Placed cells                 README, opening       8 x 17,277 and 39,115     bank_signoff_5, top_signoff_4                 fixed, run named
Layout picture               README, opening       1,009 x 168 um            release_1                                     ok, equals the build's picture
Release commit               README, Status        33719a2                   release_1                                     ok
RTL freeze                   README, Status        commit 316d599            mutants_1                                     older run, a commit, no figure
Setup at SS                  README, Targets       73.0, 31.2, 41.1 ps       bank_signoff_5, top_signoff_4, flat_timing_4  ok
Hold at SS and FF            README, Targets       13.6, 7.9, 11.7 ps        bank_signoff_5, top_signoff_4, flat_timing_4  fixed, bank figure added
Shift setup and hold         README, Targets       +5,188.5 / +12.7 ps       flat_timing_4                                 fixed, was 5,188
Clock insertion              README, Targets       574.7 ps                  flat_timing_4                                 ok
Skew across the hierarchy    README, Targets       42.1 and 36.8 ps          flat_timing_4                                 ok
Port registers to mean       README, Targets       10.3 and 12.0 ps          bank_signoff_5, top_signoff_4                 ok
SLVT share                   README, Targets       9.8 and 5.8 %             release_1                                     ok
Hold buffers                 README, Targets       2.34 and 4.76 %           release_1                                     ok
Utilization, placed          README, Targets       55.3 %                    release_1                                     fixed, was 54.8 % of bank_place_1
Utilization, routed          README, Targets       56.2 %                    bank_signoff_5                                ok
Die area                     README, Targets       14,727 and 169,768 um2    bank_signoff_5, top_signoff_4                 ok
Channels between banks       README, Targets       9.96 to 10.01 um          top_signoff_4                                 fixed, was top_place_1
Static IR drop               README, Targets       0.21 and 1.57 %           bank_signoff_5, top_signoff_4                 ok
Latency                      README, Targets       8 cycles                  bank_signoff_5                                ok
Sustained allocations        README, Targets       1.737 per cycle           bank_signoff_5                                ok
Corridor overflow            README, Targets       none in 19 regions        release_1                                     ok
Mutants caught               README, Targets       100 and 100 %             bank_signoff_5, top_signoff_4                 ok
Lines and branches           README, Targets       100 and 100 %             bank_signoff_5, top_signoff_4                 ok
Limits of the targets        README, Targets       17 limits                 limits files, spec                            ok
Mutant survivor              README, Open items    104 survives, 92 caught   bank_signoff_5, mutants_3                     fixed, release run named
CI time                      README, Open items    1,527 s                   ci_1                                          ok, see section 3
Spine share of the skew      README, Open items    4.9 ps, none, 20 ps       flat_timing_4                                 fixed, run named
DRC windows                  README, Open items    36 of 154, 344 of 1,717   bank_signoff_5, top_signoff_4                 fixed, runs named
Bank checks                  README, Release 1.0   29 checks                 bank_signoff_5                                fixed, was 27
Top checks and faults        README, Release 1.0   31 checks, 6 of 6 faults  top_signoff_4                                 fixed, was 30
Manifest source commit       README, Release 1.0   33719a2                   handoff_2                                     ok
Records commit               README, Release 1.0   b43041a                   handoff_2                                     ok, documents and records only
Top die and core             Integration 1.1       1,009.260 x 168.210 um    top_signoff_4                                 fixed, was top_signoff_3
Bank outline and core        Integration 1.1       105.192 x 140.000 um      bank_signoff_5                                fixed, was bank_signoff_4
Bank row, corridors, spine   Integration 1.1       14.064 to 154.064 um      top_signoff_4                                 fixed, was top_signoff_3
Channels between banks       Integration 1.1       9.960 to 10.008 um        top_signoff_4                                 fixed, was top_signoff_3
Placed cells                 Integration 1.1       177,331                   top_signoff_4, bank_signoff_5                 fixed, older runs
Routing layers               Integration 1.1       M7 and M6                 limits files                                  ok
Bank columns                 Integration 1.2       8 columns, R0 and MY      top_signoff_4                                 fixed, was top_signoff_3
Top pin positions            Integration 2.1       10 pin groups             top_signoff_4                                 fixed, was top_signoff_3
Port budgets                 Integration 2.2       24 ports                  constraints                                   ok
Request and grant margins    Integration 2.3       +41.1, +219.1 ps          flat_timing_4                                 fixed, was flat_timing_2
Ready output margin          Integration 2.3       +227.8 ps                 top_signoff_4                                 fixed, was top_signoff_3
Ring output margin           Integration 2.3, 5.1  +1,688.7 ps               flat_timing_4                                 fixed, was flat_timing_2
Clocks and uncertainty       Integration 3.1       3 clocks, 32 and 10 ps    constraints                                   ok
Ring flops                   Integration 3.1, 3.2  112                       release_1                                     ok
Core and shift insertion     Integration 3.2       4 rows                    flat_timing_4                                 fixed, was flat_timing_2
Ring insertion, midway       Integration 3.2       344.7 to 562.8 ps         release_1                                     fixed, was top_route_1
Skew across the hierarchy    Integration 3.2       42.1 and 36.8 ps          flat_timing_4                                 fixed, was flat_timing_2
Mean port arrivals           Integration 3.2       6 arrivals                top_signoff_4                                 fixed, was top_signoff_3
Port registers to mean       Integration 3.2       12.0 ps                   top_signoff_4                                 fixed, was top_signoff_3
Reset lengths and bounds     Integration 4.1       32 and 8 cycles           constraints, spec                             ok, no run
Frame timing                 Integration 5.2       7 rows                    spec                                          ok, no run
Straps                       Integration 6.1       7 layers                  power grid script                             ok
Bumps and feed points        Integration 6.2       30 bumps, 270 points      top_signoff_4                                 ok
Drops, top                   Integration 6.3       1.57 and 1.57 %           top_signoff_4                                 fixed, was top_signoff_3
Drops, bank                  Integration 6.3       0.19 and 0.21 %           bank_signoff_5                                fixed, was bank_signoff_4
Power of a bank              Integration 6.3       39.0 and 35.1 mW          bank_signoff_5                                fixed, was bank_signoff_4
Power of the slice           Integration 6.3       336.7 and 312.2 mW        top_signoff_4                                 fixed, was top_signoff_3
Sum of drops, SRAM share     Integration 6.3       1.78 %, 11.1 mW           bank_signoff_5, top_signoff_4                 ok
Bank supply straps           Integration 7.1       32 and 32 on M6           bank_signoff_5                                ok
Bank pin positions           Integration 7.1       9 pin groups              bank_signoff_5                                fixed, was bank_signoff_4
Bank clock tree              Integration 7.1       246, 282.7, 20.6 ps       bank_signoff_5, release_1                     fixed, was bank_route_1
Bank port registers          Integration 7.1       10.3 ps                   bank_signoff_5                                fixed, was bank_signoff_4
Bank port budgets            Integration 7.2       600 / 40, 600 / 0 ps      constraints                                   ok
Group margins, one copy      Integration 7.3       4 figures                 bank_signoff_5                                fixed, was bank_signoff_4
Group margins, top           Integration 7.3       +7.9 ps                   top_signoff_4                                 fixed, was top_signoff_3
Group margins, flat          Integration 7.3       10 figures                flat_timing_4                                 fixed, was flat_timing_3
Pins per group               Integration 7.3       60, 16, 21, 6, 4          bank_signoff_5                                ok
Chain lengths                Integration 8.1       3,624 to 112, 21,050      release_1                                     fixed, was scan_flush_top_1
Bank chains                  Integration 8.1       453, 453, 453, 450        release_1                                     fixed, was bank_place_1
Load time of chain 4         Integration 8.1       64.7 us                   release_1                                     ok
Ring tree balanced in shift  Integration 8.2       no figure                 top_cts_1                                     older run, kept
Shift hold, flat             Integration 8.2       +12.7 ps                  flat_timing_4                                 fixed, was flat_timing_2
DRC windows and markers      Integration 9         36, 344, 17,074, 364,705  bank_signoff_5, top_signoff_4                 fixed, older runs
Equivalence by simulation    Integration 9         1 and 198 of 20,539       bank_signoff_5, top_signoff_4                 fixed, older runs
SRAM derate                  Integration 9         10 %                      constraints                                   ok
Sinks timed in shift         Integration 9         485 and 4,563             flat_timing_4                                 fixed, was flat_timing_2
Final stage of the views     Integration 10, 11    8_route                   handoff_1                                     older run, note added
Liberty differences          Integration 11.3      -8.11 to -0.70 ps         handoff_1                                     older run, equal in handoff_2
Unmatched Liberty groups     Integration 11.3      324 to 512 ps             handoff_1                                     open, note gives 276 to 512 ps
===========================  ====================  ========================  ============================================  =================================

3. Not checked
--------------

flat_timing_4 has a row in ``runs/runs.csv`` but no record of its own. Its
figures are given in section 3 of release_1 and were read from the release
build's flat timing folder. ci_1 last ran on commit 6e8b977, which differs
from 33719a2 only in documents, run records and ``runs/checks.tsv``. The
port-register limit of 30 ps is the specification's, while the sign-off's
own check holds the same registers to 53.3 ps. Figures of the specification
and the design review were not part of this audit, nor were the figures of
``doc/interface.rst``.
