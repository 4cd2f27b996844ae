make_signoff_1: every level rebuilt and signed off from an empty build folder
=============================================================================

1. Run
------

``make signoff`` ran on the tree at commit 90b32e0 (its testbench
extended to commit 360b2e8 before the top's run began), with ``build/`` an
empty folder. It rebuilt the bank and the top from RTL to GDS, ran the
whole sign-off on each with ``--record``, and then the project's own
scripts. It took 2 hours 40 minutes, most of it the two sign-off runs,
with CI running beside it for the first 45 minutes. It ended without a
failure.

2. Results
----------

The results are given in the following table.

=================================  ===========================================  ===============
Step                               Result                                       Record
=================================  ===========================================  ===============
Bank, RTL to GDS and views         routed, 0 router violations                  bank_route_1
Bank, whole sign-off               SIGNOFF PASS, 27 checks                      bank_signoff_4
Bank floorplan check               all targets met                              bank_place_1
Bank clock tree check              insertion 282.7 ps, skew 21.9 ps             bank_route_1
Bank SLVT share, hold buffers      9.8 %, 2.34 %                                bank_route_1
Bank scan flush                    4 chains flushed                             bank_place_1
Four-state reset simulation        PASS                                         -
Top, RTL to GDS                    routed, 0 router violations                  top_route_1
Top, whole sign-off                SIGNOFF PASS, 30 checks                      top_signoff_3
Corridor overflow                  none in 19 regions                           top_route_1
Top SLVT share, hold buffers       5.8 %, 4.76 %                                top_route_1
Top scan flush                     6 chains, 21,050 flops flushed               scan_flush_top_1
Flat timing and clock table        all limits met                               flat_timing_2
=================================  ===========================================  ===============

Every figure equals that of the earlier run named in the last column,
because the layout of both levels repeats exactly at the pinned thread
counts.
