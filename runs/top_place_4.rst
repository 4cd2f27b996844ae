top_place_4: pra_top with the banks in index order
==================================================

1. Run
------

This run repeated top_place_1 with all eight banks unflipped and in index
order from west to east, as the first-cut plan placed them. Netlist, bank
views and constraints were those of top_place_1.

2. Result
---------

Scan chains 0 to 3 then leave bank 7 at the east end, and ``scan_out[0]``
to ``scan_out[3]`` cross the whole strip back to the west pins. Against the
430 ps functional budget of those ports this failed by 324 ps:

::

    scan ports              -323.8  bank[7].u_bank/scan_out[3] -> scan_out[3]

The figures of both runs are compared in the following table.

==========================  ===========  ===========
Figure                      top_place_1  top_place_4
==========================  ===========  ===========
Banks east of the spine     7, 6, 5, 4   4, 5, 6, 7
                            mirrored     unflipped
Worst setup slack           -4.1 ps      -323.8 ps
Total negative slack        -4.1 ps      -1,063 ps
Overflow                    0            1 track
==========================  ===========  ===========

3. Decision
-----------

Banks 4 to 7 are placed from the east end inwards and mirrored, so that the
chains run out along the west row, jump once to the east end and come back
from bank 7 beside the spine. The bank buses are not affected, because each
bank has its own bus from the spine.
