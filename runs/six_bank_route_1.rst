six_bank_route_1: the six-bank top routed with a 52 um spine
============================================================

1. Run
------

``make six-bank-gds`` on the 52 um floorplan of six_bank_place_3 (commit
a0518e2 with ``flow/pra_top_6bank/``), from the clock tree to GDS in under
two minutes at six threads, then the sign-off command on the routed top
with ``--only``: timing (d6_timing_1, 12 minutes), and size, equivalence,
RTL, structure, crossings, placement, macros, grid, routing, DRC, LVS,
goals and levels (d6_layout_1, 33 minutes).

2. Results
----------

The layout tool's figures and the sign-off command's are given in the
following table (ps; hold at FF).

=================================  ==========  ==========  ===================
Figure                             Layout      Sign-off    After the ECO list
=================================  ==========  ==========  ===================
Setup at SS, func                  +4.87       +4.77       +4.77 (d6_timing_2)
Hold at FF, worst mode             +8.15       +0.99       +11.47 (d6_timing_2)
Hold buffers, share of top cells   8.21 %      -           -
=================================  ==========  ==========  ===================

The worst setup path runs from ``req0_data[88]`` to
``u_intake_0.main_data[82]``, through four hold buffers that the repair
put on the port path. The worst hold was scan chain 2 entering bank 0,
``scan_in[2]`` to ``bank[0].u_bank/scan_in[2]`` in shift at FF, +1.0 ps
with a 111 ps hold arc of the bank's view; the other three chains into
bank 0 were +5.4 to +11.8 ps. A change list of one BUFx2 ahead of each of
the four inputs (commit efd9f5c) brought the worst hold to +11.5 ps (a
spine-to-bank commit path). Every other check of d6_layout_1 passed (DRC
on 249 of 1,241 windows, LVS traced to the pins); goals failed only on the
throughput figure, which that run did not measure.

The top's own hold check (``make six-bank-check-top``) then failed: 4,855
hold buffers take 412.8 of 5,030.7 um2, 8.21 % against the requirement's
under 8 %.

3. Diagnosis
------------

The hold repair of the global route stage found 464 failing endpoints
(worst -15.8 ps, a scan input of ``u_intake_1``) and added 1,478 buffers,
against 177 endpoints and 441 buffers on the eight-bank top. Counted by
their endpoint, hold buffers grew on scan inputs (2,706 against 1,858) and
data inputs (1,641 against 1,125) alike. The spine's clock tree took
17,753 um of wire for 5,602 flops, against 15,021 um for 6,466 flops on
the eight-bank top, and the port registers spread from -10.7 to +17.0 ps
about the spine mean at FF after the global route. The spine's own cells,
41.7 % of the spine at placement, stood at 50.1 % once the clock tree and
repair were in, over the flow's 45 % target, and 915 um2 of them lay
outside the spine.

A trial of the same flow with a 60 um spine (trial_t1, a worktree with its
own build folder) gave 44.6 % routed, 3,069 hold buffers (5.15 %) and
+86.1 ps of setup at SS. A trial at 52 um with a hold margin of 12 ps in
place of 15 gave 7.98 % and +7.6 ps, too little to keep, so the spine
went back to 60 um (six_bank_route_2). A whole sign-off run started on
the 52 um layout (d6_signoff_1) was stopped after its first 13 checks,
all passed, when the layout was replaced.
