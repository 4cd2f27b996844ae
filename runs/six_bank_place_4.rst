six_bank_place_4: bump columns on the 60 um floorplan
=====================================================

1. Run
------

``make six-bank-place`` on the 60 um floorplan (die 737.154 x 168.210 um)
with two bump grids: columns half a pitch either side of the die's middle
(x = 43 + 50i um, the rule of six_bank_place_3) and the eight-bank slice's
own columns from the west edge (x = 29 + 50i um). Rows at y = 34, 84 and
134 um, VDD where i + j is even, as many columns as the die holds (14 and
15).

2. Results
----------

===========================  ===================  ===================
Flow drop at placement       x = 43 + 50i um      x = 29 + 50i um
===========================  ===================  ===================
VDD                          1.91 %               1.19 %
VSS                          1.78 %               1.39 %
===========================  ===================  ===================

With the columns about the middle, the worst VDD drop lay in bank 3 at
(681.6, 83.6) um and the worst VSS drop in bank 0 at (55.6, 83.2) um,
in the outer banks' middle rows. The slice's own grid keeps the drop
within the top's 2 % with more room, and gives the chip the eight-bank
slice's bump pattern from the west edge, so ``flow/pra_top_6bank/pdn.tcl``
now takes the slice's grid as it is. The figures are the flow's estimate
with 6 mW for each SRAM; the sign-off command's drop decides.

The middle rule came from the 52 um die (six_bank_place_3), where the
slice's grid had read 2.04 % on VDD. Why the two dies rank the grids the
other way round was not analysed further; both figures are measured.
