top_place_1: pra_top floorplan, placement and trial global route
=================================================================

1. Run
------

The top went through synthesis with the banks as black boxes, floorplan,
pin placement, power grid, scan swap, timing-driven global placement,
stitching of the spine's two chains, repair and detailed placement, and a
trial global route (``make place-top corridors-top``, about 30 s at 6
threads). The netlist held 23,829 cells and 6,578 flops (3,774 um2) from the
RTL of commit 20779cb. The eight banks were placed as the abstract and slow
Liberty view that the bank flow wrote from its detailed placement, which are
estimates until the bank is routed. Timing is at SS with ideal clocks, 5% OCV
and 32 ps setup uncertainty, on placement estimates.

The committed functional constraints stop the flow's constraint check in the
layout mode, so this run read a local copy with three changes:

* ``scan_clk`` is held at 0 instead of being a clock. The clock mux
  synthesizes to an OA222 whose third term is ``clk & scan_clk``, so
  ``scan_clk`` reaches every register with ``test_mode`` at 0 and 6,586
  registers show two clocks.
* ``scan_en``, which the layout mode frees, gets an input delay.
* ``rst_n``, ``ring_rst_n`` and ``slice_id`` get input delays beside their
  ``set_max_delay``, which the check asks for.

These must be settled in the constraints before the top runs from a clean
checkout. They touch no functional path of the figures below.

2. Floorplan
------------

The strip is solved from the bank abstract, 105.192 x 140.000 um. The
derivation is given in the following table.

=========================  ==========================================  ============
Item                       Arithmetic                                  Result
=========================  ==========================================  ============
Strip height               14 + 140 + 14 = 168, rounded to 619 rows    168.210 um
                           of 0.27 um inside a 0.54 um core margin
Bank rows                  2 x 3 + 8 x 105.192 + 6 x 10                907.536 um
Strip width                6 x 168.210, at least 907.536 + 30          1,009.260 um
Spine                      1,009.260 - 907.536                         101.724 um
South corridor             bank row at y = 14.04, snapped to track     14.064 um
North corridor             168.210 - (14.064 + 140.000)                14.146 um
Channels                   as placed, three a side                     9.960 to
                                                                       10.008 um
=========================  ==========================================  ============

The strip keeps 6:1 (1,009.26 x 168.21 um), and the spine takes the width
that the narrower bank leaves. The first-cut plan had a 30 um spine for
2,400 um2 of top cells; the netlist is 3,774 um2 before scan and repair and
4,756 um2 placed, which fills a 101.7 x 140 um spine to 33%. The banks take
117,815 um2 of the 169,768 um2 die.

Banks 0 to 3 stand west of the spine from the west end inwards, unflipped,
and banks 4 to 7 east of it from the east end inwards, mirrored about the
vertical axis. Scan chains 0 to 3 then enter bank 0 beside the west pins and
leave bank 7 beside the spine, and lane 0 is the outer probe lane of every
bank. Rows stop 1.08 um from every bank, and the channels and end margins
carry soft placement blockages. The corridors beside the banks are capped at 10%
density during global placement, which keeps the spine's logic and delay
lines in the spine. Over the spine the corridors are part of it.

3. Pins and power grid
----------------------

The pins are placed as in the following table.

==================================  =====  =====  =========================================
Pins                                Edge   Layer  Place
==================================  =====  =====  =========================================
``clk``, ``rst_n``, ``scan_clk``    north  M5     middle (x = 504.6 um), 0.5 um apart
``req0_*``, ``req1_*``              north  M5     over the spine, 25 um each side of
                                                  ``clk``, 0.192 um apart
``gnt0_*``, ``gnt1_*``              south  M5     over the spine, 25 um each side of
                                                  the middle
ring and ``slice_id`` (24)          west   M4     y = 1 to 13 um, south corridor
test and scan (14)                  west   M4     y = 155 to 167 um, north corridor
==================================  =====  =====  =========================================

The grid carries M1 and M2 rails, M5 and M6 straps in the spine and
corridors, M7 pairs every 5.4 um that drop onto the banks' M6 pins, M8 pairs
every 10 um and M9 pairs on the bump columns. The bumps follow the
specification (Physical design, Power grid): VDD and VSS alternate on a
50 um grid at x = 29 + 50i and y = 34, 84 and 134 um, 30 of each net, each
fed on its own net's M9 strap 3 um from the column. The flow's own static
analysis, at SS with each bank drawing 24 mW for its four SRAMs at one point,
gave the drops in the following table. They are estimates: the banks' own
logic power is not yet included.

=====  ============  ===========  ===========================
Net    Worst drop    Share        Limit at the top
=====  ============  ===========  ===========================
VDD    9.3 mV        1.47%        2%
VSS    8.8 mV        1.39%        2%
=====  ============  ===========  ===========================

4. Placed timing
----------------

Scan stitching made chain 4 of 6,466 core flops and chain 5 of 112 ring
flops, each starting and ending at the west pins. The worst setup path of
each group in functional mode is given in the following table.

======================  =======  ===========================================================
Group                   Slack    Path
======================  =======  ===========================================================
Scan ports              -4.1     ``bank[7].u_bank/scan_out[3]`` to ``scan_out[3]``
Spine registers         +24.9    ``u_intake_0.main_data[44]`` to ``u_hash_0.offset_q[13]``
Request to registers    +124.9   ``req0_valid`` to ``u_intake_0.ready``
Registers to grant      +145.6   ``u_core_reset_sync.stage_2`` to ``gnt0_valid``
Spine to far bank       +223.4   ``u_issue.probe_bucket_0[45]`` to ``bank[4]/probe_bucket_0[5]``
Far bank to spine       +186.2   ``bank[4]/clear_busy`` to ``u_status.clear_busy_seen[4]``
Ring ports              +1,665   ``u_ring_node.out_data[3]`` to ``ring_out_data[3]``
======================  =======  ===========================================================

The worst functional slack is -4.1 ps (TNS -4.1 ps), within the target of
-53 ps. It is the functional budget of 430 ps on ``scan_out[3]``: the bank
view gives 230 ps from clock to ``scan_out``, and ten repeaters carry it
about 600 um from bank 7 to the west edge. The bank buses have at least
186 ps to spare at the far banks (449 um from the middle), so they need no
register station. Hold reads -8.2 ps with ideal clocks, the 10 ps
uncertainty on direct paths, and waits for the clock tree.

The following paths are for the RTL:

* ``gnt0_valid`` and ``gnt1_valid`` are gated by the synchronised reset
  after their register, so the reset flop's fan-out tree (nine cells) lies
  on the output path. Folding the reset into the register keeps the grant
  port a pure register output, as the port budgets assume.
* ``req*_valid`` reaches ``u_intake_*.ready`` through an adder chain after
  the 480 ps input budget. It meets with 125 ps here, but it is the longest
  path from a request pin.

5. Trial global route
---------------------

The route used M2 to M7 with the platform's 0.25 adjustment. The core clock
net (4,491 pins) was left to clock tree synthesis. The overflow of each
region, from the router's congestion report (``make corridors-top``), is
given in the following table.

========================================  ==================  ==========
Region                                    Overflow (tracks)   Result
========================================  ==================  ==========
North corridor                            0                   pass
South corridor                            0                   pass
Spine                                     0                   pass
Six channels between banks                0                   pass
West and east ends, over the eight banks  0                   pass
========================================  ==================  ==========

After the route, layout-mode timing read +26.3 ps worst setup slack.

6. Not checked
--------------

Clock tree, detailed routing, parasitics, DRC, the fast corner and hold are
not part of this run. The drop figures come from the flow's own analysis
with a point load per bank, not from sign-off. Shift-mode timing (-4,510 ps)
is not meaningful yet: the clock mux of section 1 also passes ``clk`` in
shift mode, so the tool times ``clk`` against ``scan_clk``. The picture of
the placement is ``build/pra_top/5_place.png``, with the spine enlarged in
``build/pra_top/5_place.spine.png``.
