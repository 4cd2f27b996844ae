top_place_6: pra_top with the test pins on the south corridor
=============================================================

1. Run
------

This run repeated top_place_1 with all 38 west pins, ring and test alike,
at y = 1 to 13 um facing the south corridor, as the first-cut pin plan
placed them. Netlist, bank views and constraints were those of top_place_1.

2. Result
---------

The banks' scan pins lie in their north band (y = 131 um), so
``scan_out[0]`` to ``scan_out[3]`` from bank 7 ran down the spine and along
the south corridor, about 100 um more than to the north corridor:

::

    scan ports              -56.0  bank[7].u_bank/scan_out[3] -> scan_out[3]

The figures of both runs are compared in the following table.

=========================  ===========  ===========
Figure                     top_place_1  top_place_6
=========================  ===========  ===========
Test pins                  y = 155-167  y = 1-13
Worst setup slack          -4.1 ps      -56.0 ps
Total negative slack       -4.1 ps      -76.0 ps
Overflow                   0            0
=========================  ===========  ===========

3. Decision
-----------

The test and scan pins face the north corridor, level with the banks' scan
pins; the ring pins stay on the south corridor. The pin table of the
specification (Physical design, Pins) lists all west pins at y = 1 to
13 um and needs this change.
