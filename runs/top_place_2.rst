top_place_2: pra_top without corridor density caps
==================================================

1. Run
------

This run repeated top_place_1 with the corridor density caps removed, so
that global placement filled the corridors beside the banks like the spine
(``corridor_density`` 100 instead of 10). Netlist, bank views and
constraints were those of top_place_1.

2. Result
---------

Spine cells and their repeaters spread into the north corridor beside the
spine. The trial route then overflowed at the corner over bank 7
(x = 555 um, y = 154 to 160 um), where the probe buses of the east banks
turn out of the spine, as the corridor check reported:

::

    north corridor          7        7        0        0    108%
    corridor overflow: FAIL in 1 regions: north corridor

The figures of both runs are compared in the following table.

=========================  ===========  ===========
Figure                     top_place_1  top_place_2
=========================  ===========  ===========
Corridor cap               10%          none
Worst setup slack          -4.1 ps      +1.8 ps
Overflow, north corridor   0            7 tracks
=========================  ===========  ===========

3. Decision
-----------

The caps stay. The 6 ps of slack that the free placement gains does not pay
for a corridor that the router cannot close, since the corridors must first
carry the bank buses.
