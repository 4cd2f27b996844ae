bank_place_1: pra_bank through detailed placement
=================================================

1. Run
------

The bank went through floorplan, scan swap, timing-driven global
placement, scan stitching by location, repair and detailed placement
(``make place-bank``) in about 20 s at 8 threads. Placement and repair
timed functional mode with scan_en free, so that the scan paths and the
scan enable tree were repaired too. The placed design was
then timed in each sign-off mode on placement estimates, with ideal clocks,
5% OCV, the 10% SRAM derate and 32 ps setup uncertainty.

The placed figures are given in the following table.

===========================  ====================  ============
Figure                       func                  shift
===========================  ====================  ============
Worst setup slack            +81.8 ps              +9,015 ps
Total negative slack         0                     0
Worst hold slack             +30.1 ps              +30.1 ps
Utilization                  54.8 %
SLVT share of cells          6.4 %
Logic cells                  15,141 (2,100 um2)
Taps and end caps            2,048
===========================  ====================  ============

The target of -53 ps worst slack is met with 135 ps to spare. Scan stitching
made four chains of 453, 453, 453 and 450 flops, and the floorplan check
passed every target (``make check-floorplan-bank``).

2. Worst paths
--------------

The worst functional path runs from the probe bucket register
``probe_bucket_q[18]`` through the lane 1 write-buffer match to
``g_lane[1].u_match.overlay_claim[0]``: 16 cells after the flop, with a
fan-out of 18 on the bucket bit, which repair split into buffer trees.
The worst path from an SRAM (``g_sram[0]``, 240 ps clock to output with the
derate) through the overlay and compare to ``g_lane[0].u_result`` has
226 ps of slack. The worst hold path is an input port straight into its
pin register, at the 40 ps minimum input budget.

3. Checks
---------

The placed netlist was proved equal to the RTL in functional mode, with
scan_en held at 0 and the scan outputs left out (``make equivalence-bank``,
4 s). The sign-off command's own equiv and rtl checks, run on the placed
layout with a copy of the configuration that points at it, passed as well;
rtl rests one compare point (``u_write_buffer.almost_full``) on 20,000
random cycles. The early sign-off passed its sdc, constrained, exceptions
and tap checks in both modes (``make early-bank``), and size, structure and
crossings passed on the placed netlist.

4. Not checked
--------------

Clock tree, routing, parasitics and the fast corner are not part of this
run, so hold will be repaired behind the tree. The testbench did not yet
pass on the RTL, so the bench, gate simulation and power checks were not
run. Shift-mode timing in the layout tool leaves out the registers behind
clock gates whose test enable is held at 1; sign-off times them.
