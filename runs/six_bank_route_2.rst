six_bank_route_2: the six-bank top routed with a 60 um spine
============================================================

1. Run
------

``make six-bank-gds`` on the 60 um floorplan (commit 556be63, bumps of
commit after it on the slice's grid), from synthesis to GDS in about two
minutes at six threads, first in a worktree of its own (trial_t1) and
then in the development build, where its DEFs came out byte-equal to the
trial's. No change list is given to the ECO stage, which found nothing to
repair.

2. Results
----------

The layout tool's figures, against the 52 um spine of six_bank_route_1,
are given in the following table.

=====================================  ================  ================
Figure                                 52 um spine       60 um spine
=====================================  ================  ================
Die                                    729.162 x 168.21  737.154 x 168.21
Spine cells and taps, routed           50.1 %            44.6 %
Top cells outside the spine, routed    915 um2           580 um2
Hold buffers added at the tree, route  2,891, 1,961      2,127, 941
Hold buffers, share of top cell area   8.21 %            5.15 %
SLVT share of top cells                7.3 %             6.2 %
Spine clock tree wire                  17,753 um         12,990 um
Setup at SS, func, routed              +4.87 ps          +86.09 ps
Hold at FF, func and shift, routed     +8.15 ps          +7.89 ps
Router violations                      0                 0
=====================================  ================  ================

The spine's tree reaches its flops at 349.5 to 358.8 ps at the tree stage,
and the routed clock arrivals at SS put the bank pins at 226 to 239 ps,
the spine's flops at 464 ps on average and the port registers within
-4.1 to +10.5 ps of the spine's mean. The own checks on the final layout
pass: SLVT 6.2 % and hold buffers 5.15 % (``make six-bank-check-top``),
the floorplan check on the placed top with the spine at 40.5 % of its area
between the bank rows (``make six-bank-check-floorplan``), and the scan
flush of all six chains through the six bank copies (``make
six-bank-scan-flush``); each fails on its bad input.

The sign-off command's whole run on this layout is six_bank_signoff_1.
