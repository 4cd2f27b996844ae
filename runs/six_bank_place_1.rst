six_bank_place_1: first placement of the six-bank top, 60 um spine
===================================================================

1. Run
------

``make six-bank-place six-bank-groute six-bank-corridors`` on a0518e2's
flow with the plan's first cut: three banks a side, channels of 10 um,
end margins of 3 um and a spine of 60 um. The die came out 737.154 x
168.210 um (4.38:1). Floorplan to trial global route took under two
minutes at six threads.

2. Results
----------

The spine's own cells and taps inside the spine (the area between the two
bank rows, over the whole height) were counted from the placed database.

=====================================  =======================
Figure                                 Value
=====================================  =======================
Spine cells and taps                   3,951 of 10,089 um2 (39.2 %)
Top cells outside the spine            469 um2
Setup at SS, placed                    +54.3 ps
Setup at SS, trial global route        +50.5 ps
Corridor overflow                      none in 15 regions
Flow drop, VDD / VSS                   1.19 % / 1.39 %
=====================================  =======================

The worst placed groups were the spine registers (a counter, +54.3 ps), the
request ports (+195.4 ps) and the far bank buses (+257.5 ps and more).

3. Decision
-----------

The spine's cells stand at 39.2 %, short of the flow's 45 % target, so the
spine is larger than its cells need. A spine of 3,951 / 0.45 / 168.21 =
52.2 um holds them at the target; six_bank_place_2 tries 52 um.
