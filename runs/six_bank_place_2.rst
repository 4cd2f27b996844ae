six_bank_place_2: placement with a 52 um spine
==============================================

1. Run
------

As six_bank_place_1 with ``spine_width`` 52 in ``flow/pra_top_6bank/setup.tcl``.
The die came out 729.162 x 168.210 um (4.33:1), 122,652 um2.

2. Results
----------

=====================================  ================  ================
Figure                                 60 um spine       52 um spine
=====================================  ================  ================
Spine cells and taps                   39.2 %            41.7 % (3,650 of 8,748 um2)
Top cells outside the spine            469 um2           708 um2
Setup at SS, placed                    +54.3 ps          +61.2 ps
Setup at SS, trial global route        +50.5 ps          +60.4 ps
Corridor overflow                      none              none in 15 regions
Flow drop, VDD / VSS                   1.19 % / 1.39 %   2.04 % / 1.59 %
=====================================  ================  ================

The placer holds the spine below its target and puts the rest into the
corridors beside it, within their 10 % cap, with no overflow. Setup
improved with the shorter buses.

3. Diagnosis and fix
--------------------

VDD's drop rose over the top's 2 % share. The bump columns stayed at
x = 29 + 50i um, so that only the column at 379 um stood in the spine and
fed it VDD at one of its three rows. On the eight-bank strip the columns
stand half a pitch either side of the die's middle. six_bank_place_3 puts
them there for the shorter die.
