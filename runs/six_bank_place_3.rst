six_bank_place_3: bump columns about the middle of the shorter die
==================================================================

1. Run
------

As six_bank_place_2, with ``flow/pra_top_6bank/pdn.tcl`` placing the bump
columns half a pitch either side of the die's middle, rounded down to whole
um: x = 39 + 50i um for i = 0 to 13, rows y = 34, 84 and 134 um, VDD where
i + j is even. The spine (338.6 to 390.6 um) is then framed by the columns
at 339 and 389 um, which between them give every row a VDD and a VSS bump.

2. Results
----------

==============================  ================  ================
Flow drop at placement          Columns 29 + 50i  Columns 39 + 50i
==============================  ================  ================
VDD                             2.04 %            1.75 %
VSS                             1.59 %            1.66 %
==============================  ================  ================

Placement and timing are those of six_bank_place_2 (the grid is not an
input of placement). The flow's figure takes each bank's four SRAMs at the
specification's 6 mW estimate and is itself an estimate; the sign-off
command's drop on the routed top, with the bumps in
``signoff/pra_top_6bank.toml``, decides.
