top_place_5: pra_top with the sparse M7 and M8 grid
===================================================

1. Run
------

This run repeated top_place_1 with M7 pairs every 10.8 um and M8 pairs every
20 um, instead of 5.4 um and 10 um. Netlist, bank views and constraints
were those of top_place_1.

2. Result
---------

Timing and routing did not change, but the flow's own static analysis at
the bumps read more drop than the top's share of 2%. The worst drop lay at
the bank nodes, where the M6 to M7 vias and the M7 straps carry each bank's
current. The figures of both runs are compared in the following table.

=========================  ===========  ===========
Figure                     top_place_1  top_place_5
=========================  ===========  ===========
M7 pair pitch              5.4 um       10.8 um
M8 pair pitch              10 um        20 um
Drop, VDD                  1.47%        2.45%
Drop, VSS                  1.39%        2.35%
Worst setup slack          -4.1 ps      -4.0 ps
Overflow                   0            0
=========================  ===========  ===========

3. Decision
-----------

The denser M7 and M8 stay. M7 is the top's only signal layer over the banks,
and the trial route shows no overflow over any bank with the denser straps.
The analysis loads each bank at one point with its SRAM power only, so the
figure is an estimate until the bank's own power is known.
