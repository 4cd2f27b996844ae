top_place_3: pra_top with a 30 um spine
=======================================

1. Run
------

This run repeated top_place_1 with the strip solved for the first-cut
30 um spine instead of 6:1 (``strip_aspect`` 0). With the bank at
105.192 um the strip became 937.55 x 168.21 um (5.57:1). Netlist, bank
views and constraints were those of top_place_1.

2. Result
---------

The 4,978 um2 of placed spine cells (4,756 um2 in top_place_1) crowd a
30 x 140 um spine, and repair placed 2,368 more cells than there. The trial
route overflowed inside the spine and at its corners with the north
corridor:

::

    north corridor          2        3        0        0    115%
    spine                   1        1       15       17    118%
    corridor overflow: FAIL in 2 regions: north corridor, spine

The figures of both runs are compared in the following table.

=========================  ===========  ===========
Figure                     top_place_1  top_place_3
=========================  ===========  ===========
Strip                      6.00:1       5.57:1
Spine width                101.7 um     30.0 um
Worst setup slack          -4.1 ps      -6.6 ps
Overflow                   0            21 tracks
Placed cells               29,412       31,780
=========================  ===========  ===========

3. Decision
-----------

The strip keeps 6:1 and the spine takes what the narrower bank leaves, with
30 um as its least width. The top's netlist is half again as large as the
first cut assumed, and the wider spine holds it at about a third of its area.
