bank_route_1: global and detailed route of pra_bank
===================================================

1. Run
------

The bank was routed from its clock tree stage on M2 to M6, clocks on M4 to
M6 (``make route-bank``). Global routing was followed by repair on the
global routes at SS and FF and an incremental route of the touched nets.
Detailed routing, fill in every row and extraction followed; the taps
stay. The kit has no antenna rules, and check_antennas found nothing. The
whole flow from synthesis to the routed bank takes under two minutes at
8 threads, and repeats bit for bit.

The router cleared its violations in five iterations, as the log shows.

::

  [INFO DRT-0199]   Number of violations = 2719.
  [INFO DRT-0199]   Number of violations = 637.
  [INFO DRT-0199]   Number of violations = 159.
  [INFO DRT-0199]   Number of violations = 42.
  [INFO DRT-0199]   Number of violations = 22.
  [INFO DRT-0199]   Number of violations = 0.

2. Placement density
--------------------

At the first global route the bank overflowed in one column of gcells at
x = 54 um, above the back-to-back SRAMs 1 and 2. The picture of the
placement showed the logic packed into the band above the SRAMs and the
top of the channels, with the south band empty, so every wire between the
two channels crossed that band beside an M5 strap. The placement density
was lowered from 0.62, which spread the logic down the channels and into
the south band. A lower density still made a new hot spot in channel 1.

The trials are compared in the following table, all with the platform's
flat 25% capacity reserve, each from the same scan netlist.

=========  ======================  ===================  ===============
Density    Overflow, first route   After repair         Setup at route
=========  ======================  ===================  ===============
0.62       69 tracks               38 tracks            +21.5 ps
0.50       21 tracks               6 tracks             +32.5 ps
0.45       45 tracks               42 tracks            +44.1 ps
=========  ======================  ===================  ===============

The reserve was then graded by layer (M2 30%, M3 25%, M4 to M6 15%),
because pin access and the rail vias take M2 and M3 while the straps on the
upper layers are already blockages to the router. Each of the few edges
left over is one track above the reserved capacity, beside an SRAM pin
face or in channel 0, and no edge is short of tracks.

::

  [INFO GRT-9010] 7 gcell edges exceed the adjusted capacity by 7 tracks; all have free tracks.
  [INFO GRT-9010] 4 gcell edges exceed the adjusted capacity by 4 tracks; all have free tracks.

3. Results
----------

The figures of each stage of the final flow are given in the following
table. The flow's slack is on estimates up to global route and on
extracted parasitics after detailed route, with scan_en free; sign-off's
is by mode, from its own extraction.

===========================  ===========  ============  ============  ==============
Figure                       Clock tree   Global route  Routed        Sign-off, func
===========================  ===========  ============  ============  ==============
Setup WNS, SS                +17.4 ps     +27.0 ps      +55.3 ps      +73.0 ps
Setup TNS, SS                0            0             0             0
Hold WNS, SS                 +17.3 ps     +19.1 ps      +17.1 ps      +15.1 ps
Hold WNS, FF                 +15.1 ps     +15.1 ps      +14.6 ps      +13.6 ps
Overflow                                  4 tracks
Router violations                                       0             0
DRC (judged rules)                                                    0
SLVT share of cells          4.3 %        9.8 %         9.8 %
Utilization                  56 %         56 %          56.2 %        56.2 %
===========================  ===========  ============  ============  ==============

The bank's own checks on the routed and extracted bank
(``make check-bank``) gave the following figures.

==========================  ============  ===================
Figure                      Value         Limit
==========================  ============  ===================
Insertion, late at SS       282.7 ps      295 ps
Skew with the SRAM pins     21.9 ps       40 ps
Clock pin slew, TT          25.6 ps       60 ps (sign-off)
Hold buffer area            2.34 %        under 8 %
SLVT share                  9.8 %         35 %
==========================  ============  ===================

The insertion limit is the 595 ps of the requirements less the 300 ps that
the plan gives the top trunk. The nominal insertion runs from 239.5 to
261.4 ps at SS, against the plan's 250 ps. The skew is the spread of the
nominal arrivals at all 1,809 flops and 4 SRAM clock pins (18.8 ps at TT
and 16.5 ps at FF).

4. Not checked
--------------

The router's own check and sign-off's routing and DRC checks are clean,
but the DRC deck ran on 36 of the die's 154 windows. Antennas are not
judged on ASAP7. Figures on SRAM paths rest on the typical-only SRAM view
and are estimates.
