==============================
Quzhou-PRA integration notes
==============================

.. sectnum::
   :suffix: .

Slice
=====

Quzhou-PRA is the port-reuse allocator slice of a carrier-grade NAT chip,
built in ASAP7 for a core clock of 937.5 MHz. The chip carries sixteen
slices on one register ring. Each slice takes allocate and release requests
from the flow classifier on two 128-bit lanes and returns one 64-bit grant
per request to the session table engine. The slice is delivered as the
hardened top ``pra_top``, a strip with a central spine and eight copies of
the hardened partition ``pra_bank``, each of which holds four
``fakeram_256x128`` SRAMs. Formats and behaviour at the ports are given in
the Quzhou-PRA interface specification, and the design behind them in the
Quzhou-PRA specification.

Release 1.0 (commit 33719a2) rebuilt both levels from an empty build
folder (release_1), signed them off at the release bars (bank_signoff_5,
top_signoff_4) and timed them as one design with extracted parasitics
(flat_timing_4). The figures below come from these runs and hold for the
hand-off views of that release (handoff_2). A figure that only an older run
gives is marked with that run's name. Every figure that rests on the SRAM's
abstract model is marked as an estimate.

Release 1.1 changes the top only. A ring write to one of the six event
counters (0x08 to 0x0D) clears it and answers 0x01 with data 0, where
release 1.0 answers 0x02 (interface specification, section Counters). The
change is a functional ECO on release 1.0's routed top: 707 cells of the
new counter and status logic replace 597 of the old, and no pin, outline,
clock tree cell, register or scan connection changes (counter_clear_eco_1).
The bank partition and its views are release 1.0's. The top's views of
release 1.1 come from the ECO'd layout (``build/counter_clear/pra_top``,
stage ``10_eco``). No port path passes through the changed logic. Flat
timing of the ECO'd top with the eight banks reads +41.6 ps setup at SS and
+12.7 ps hold at FF in func, and +12.6 ps hold at FF in capture, and its
clock table meets every limit (counter_clear_eco_1). The ECO's whole
sign-off run passed with +30.5 ps setup at SS, +11.9 ps hold at FF in func
and +10.7 ps in shift, a clock latency of 577.7 ps and a skew of 19.8 ps
(counter_clear_signoff_3). The top's release 1.1 views differ from its
own timing by at most 1.31 ps, as release 1.0's did, and the ``scan_en``
window at the pin is that of release 1.0 within 0.2 ps (handoff_4).

Release 1.1 is commit bf74b8e. From a clean checkout and an empty build
folder, ``make signoff RELEASE=1`` (release_2) rebuilt both levels and the
ECO'd top and signed off the bank (bank_signoff_7), release 1.0's top
(top_signoff_6) and the ECO'd top (counter_clear_signoff_5) at the release
bars in one command, with the figures above; flat timing of the ECO'd top
met every limit in func, shift and capture there. The hand-off views of
release 1.1 were written from that build (handoff_5). The figures below
are release 1.0's unless they name a release 1.1 run; the ECO changes none
of them except where a release 1.1 run is named.

Release 1.3 mends the port that a release rejected while the slice is
disabled returns after a ``PORT_BASE`` write (interface specification,
sections 3.2 and 6.4). Each request holds the base of its hash edge, which
adds 24 flops to the spine, so the top is laid out again from its RTL by
the same scripts, and the counter clear ECO and the grade's threshold swaps
are made on that layout. The outline, pins, pin order, bump points, port
budgets and the bank partition with all its views are unchanged. On the
development build (make_signoff_2) the ECO'd top signs off with +29.1 ps
setup at SS and +12.9 ps hold at FF (counter_clear_signoff_10), and flat
timing with the eight banks, which now derates the SRAMs by 10 % as the
bank's own constraints do, reads +39.3 ps setup at SS and +12.9 ps hold at
FF in func, +13.6 ps hold at FF in shift, a ``clk`` insertion of 567.4 ps
late at SS and a skew across the hierarchy of 46.9 ps at SS and 30.9 ps at
FF. The mean ``clk`` arrival at the top's port registers is 510.5 ps at SS
and 296.0 ps at FF, and that of ``ring_clk`` 734.0 ps at SS and 459.2 ps
at FF, with the ``clk`` port registers within 10.4 ps of their mean. The
chip's registers at the far end of each link must be timed against these
arrivals. Timing figures below that name release 1.0 or 1.1 runs are of
the earlier layout.

.. image:: pra_top_layout.png
   :alt: Routed pra_top, 1,009 x 168 um, banks 0 to 3 west and 7 to 4 east of the spine

The picture shows the routed top without its supply straps, as written by
``flow/pra_top/picture.tcl``.

Outline
-------

The outline of both levels is given in the following table. The origin is
the south-west corner of the die.

.. list-table::
   :header-rows: 1
   :widths: 34 44 22

   * - Item
     - Value
     - Run
   * - ``pra_top`` die
     - 1,009.260 x 168.210 um (6.00:1), 169,767.6 um2
     - top_signoff_4
   * - ``pra_top`` core
     - 1,008.180 x 167.130 um, 0.540 um inside the die
     - top_signoff_4
   * - ``pra_bank`` outline
     - 105.192 x 140.000 um, 14,726.9 um2
     - bank_signoff_5
   * - ``pra_bank`` core
     - 103.032 x 137.700 um
     - bank_signoff_5
   * - Bank row
     - y = 14.064 to 154.064 um
     - top_signoff_4
   * - Corridors
     - 14.064 um south, 14.146 um north of the bank row
     - top_signoff_4
   * - Spine
     - x = 453.768 to 555.504 um (101.736 um)
     - top_signoff_4
   * - Channels between banks
     - 9.960 to 10.008 um
     - top_signoff_4
   * - Placed cells
     - 39,115 in the spine and 17,277 in each bank, 177,331 in all
     - top_signoff_4, bank_signoff_5
   * - Routing layers
     - ``pra_top`` M1 to M7 for signals, M8 and M9 for power. ``pra_bank``
       M1 to M6.
     - ``signoff/*.limits.toml``

Bank placement
--------------

The banks stand in the columns given in the following table, as placed in
the signed-off layout (top_signoff_4).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Column
     - x from (um)
     - x to (um)
     - Orientation
   * - ``bank[0].u_bank``
     - 3.024
     - 108.216
     - R0
   * - ``bank[1].u_bank``
     - 118.224
     - 223.416
     - R0
   * - ``bank[2].u_bank``
     - 233.424
     - 338.616
     - R0
   * - ``bank[3].u_bank``
     - 348.576
     - 453.768
     - R0
   * - Spine
     - 453.768
     - 555.504
     -
   * - ``bank[7].u_bank``
     - 555.504
     - 660.696
     - MY
   * - ``bank[6].u_bank``
     - 670.704
     - 775.896
     - MY
   * - ``bank[5].u_bank``
     - 785.904
     - 891.096
     - MY
   * - ``bank[4].u_bank``
     - 901.104
     - 1,006.296
     - MY

Banks 0 to 3 stand west of the spine from the west end inwards, and banks 4
to 7 east of it from the east end inwards, mirrored about the vertical
axis. Scan chains 0 to 3 therefore cross the strip only once, and lane 0 is
the outer probe lane of every bank. The channels and the end margins hold
only repeaters, clock buffers and hold buffers.

Pins and port budgets
=====================

Pin sides
---------

The top's pins are grouped by interface on the north, south and west
edges, as the following table gives. The east edge carries no pin.
Positions are pin centres in the signed-off layout (top_signoff_4).

.. list-table::
   :header-rows: 1
   :widths: 36 10 8 46

   * - Pins
     - Edge
     - Layer
     - Position
   * - ``rst_n``, ``clk``, ``scan_clk``
     - north
     - M5
     - x = 504.108, 504.636 and 505.116 um
   * - ``req0_*`` (130 pins)
     - north
     - M5
     - x = 478.764 to 503.532 um
   * - ``req1_*`` (130 pins)
     - north
     - M5
     - x = 505.740 to 530.508 um
   * - ``gnt0_*`` (66 pins)
     - south
     - M5
     - x = 478.812 to 503.436 um
   * - ``gnt1_*`` (66 pins)
     - south
     - M5
     - x = 505.836 to 530.460 um
   * - ``ring_clk``, ``ring_in_*``, ``ring_out_*``, ``ring_rst_n``,
       ``slice_id`` (24 pins)
     - west
     - M4
     - y = 1.260 to 12.732 um, facing the south corridor
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out`` (14 pins)
     - west
     - M4
     - y = 155.628 to 166.764 um, facing the north corridor
   * - ``VDD``, ``VSS``
     - over the die
     - M9
     - 20 straps of each net over the full height, ``VDD`` at
       x = 26 + 50i um and ``VSS`` at x = 32 + 50i um (i = 0 to 19)

The request and grant pins lie over the spine, within 26 um of the clock
pin, so that their wires stay out of the corridors. The chip should bring
the request links to the middle of the north edge and the grant links to
the middle of the south edge.

Port table
----------

The ports are listed in the following table with their clock, mode and
budget. A budget is the external delay, maximum and minimum, counted from
the mean clock arrival at the slice's port registers (section 3.2). The
budgets are those of the constraints (``constraints/pra_top_func.sdc`` and
``constraints/pra_top_shift.sdc``) and of the sign-off configuration
(``signoff/pra_top.toml`` and its limits).

.. list-table::
   :header-rows: 1
   :widths: 24 6 8 8 14 8 32

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Mode
     - Budget, max / min
   * - ``clk``
     - in
     - 1
     - north
     - clock
     - func
     - period 1,066.67 ps
   * - ``rst_n``
     - in
     - 1
     - north
     - asynchronous
     - both
     - bounded at one period of its clock into the synchronizer, no hold
   * - ``scan_clk``
     - in
     - 1
     - north
     - clock
     - shift
     - period 10,000 ps
   * - ``req0_valid``, ``req1_valid``
     - in
     - 1
     - north
     - ``clk``
     - func
     - 480 / 0 ps
   * - ``req0_data``, ``req1_data``
     - in
     - 128
     - north
     - ``clk``
     - func
     - 480 / 0 ps
   * - ``req0_ready``, ``req1_ready``
     - out
     - 1
     - north
     - ``clk``
     - func
     - 480 / 0 ps
   * - ``gnt0_valid``, ``gnt1_valid``
     - out
     - 1
     - south
     - ``clk``
     - func
     - 430 / 0 ps
   * - ``gnt0_data``, ``gnt1_data``
     - out
     - 64
     - south
     - ``clk``
     - func
     - 430 / 0 ps
   * - ``gnt0_ready``, ``gnt1_ready``
     - in
     - 1
     - south
     - ``clk``
     - func
     - 430 / 0 ps
   * - ``ring_clk``
     - in
     - 1
     - west
     - clock
     - func
     - period 5,000 ps
   * - ``ring_rst_n``
     - in
     - 1
     - west
     - asynchronous
     - both
     - bounded at one period of its clock into the synchronizer, no hold
   * - ``ring_in_data``, ``ring_in_frame``
     - in
     - 8, 1
     - west
     - ``ring_clk``
     - func
     - 2,500 / 0 ps
   * - ``ring_out_data``, ``ring_out_frame``
     - out
     - 8, 1
     - west
     - ``ring_clk``
     - func
     - 2,500 / 0 ps
   * - ``slice_id``
     - in
     - 4
     - west
     - static
     - both
     - bounded at one period of ``ring_clk`` (func) or ``scan_clk``
       (shift), no hold
   * - ``test_mode``
     - in
     - 1
     - west
     - static
     - both
     - none, held at 0 in func and at 1 in shift
   * - ``scan_en``
     - in
     - 1
     - west
     - ``clk``
     - func
     - 0 / 0 ps in func, held at 1 in shift
   * - ``scan_in[4:0]``
     - in
     - 5
     - west
     - ``clk``, ``scan_clk``
     - both
     - 480 / 0 ps in func, 4,000 / 0 ps in shift
   * - ``scan_in[5]``
     - in
     - 1
     - west
     - ``ring_clk``, ``scan_clk``
     - both
     - 2,500 / 0 ps in func, 4,000 / 0 ps in shift
   * - ``scan_out[4:0]``
     - out
     - 5
     - west
     - ``clk``, ``scan_clk``
     - both
     - 200 / 0 ps in func, 4,000 / 0 ps in shift
   * - ``scan_out[5]``
     - out
     - 1
     - west
     - ``ring_clk``, ``scan_clk``
     - both
     - 2,500 / 0 ps in func, 4,000 / 0 ps in shift

In shift mode every register runs on ``scan_clk``, so the request, grant
and ring ports are timed against it as well, with 4,000 / 0 ps. Every input
is taken as driven by a ``BUFx4_ASAP7_75t_R`` and every output as loaded
with 4 fF, in both modes.

Each ready line takes the budget of the link whose data it answers, the
request link's 480 ps for ``req*_ready`` and the grant link's 430 ps for
``gnt*_ready``. ``gnt*_ready`` is not registered. It reaches the load enable
of the grant output registers through one gate, so the engine's ready must
meet its budget at every edge. The bounds on the two resets are given in
section 4.1, counted from the pin to the first synchronizer stage without
clock latency. The scan outputs carry nothing in func mode, so their 200 ps
there only keeps the paths timed. The zero delay on ``scan_en`` in func mode
lets the layout time its buffer tree against a whole core period.

Margins at the ports
--------------------

The measured margins at the top's ports are given in the following table,
with setup at SS and hold at FF in func mode. Flat timing links both levels'
netlists and parasitics, with the bank's once for each of the eight copies.

.. list-table::
   :header-rows: 1
   :widths: 34 18 22 26

   * - Ports
     - Setup, SS
     - Hold, FF
     - Run
   * - ``req*`` inputs to registers
     - +41.1 ps
     - +17.7 ps
     - flat_timing_4
   * - Registers to ``gnt*`` outputs
     - +219.1 ps
     - +46.6 ps
     - flat_timing_4
   * - ``req*_ready`` outputs
     - +227.8 ps
     - not reported by port
     - top_signoff_4
   * - ``ring_out_*`` outputs
     - +1,688.7 ps
     - not reported by port
     - flat_timing_4

The request setup figure is the worst path of the slice. It runs from
``req1_valid`` through its port buffer and the adder of the intake's free
count into the lane's ready register. The other ports have no figure of
their own in the records. Each meets its budget, because the top's
sign-off has no failing path in either mode (top_signoff_4).

Clocks
======

Clock ports
-----------

The clocks are listed in the following table. The SDC clock names equal
their port names, and every clock takes an uncertainty of 32 ps for setup
and 10 ps for hold.

.. list-table::
   :header-rows: 1
   :widths: 14 14 16 10 46

   * - Clock
     - Frequency
     - Period
     - Mode
     - Reaches
   * - ``clk``
     - 937.5 MHz
     - 1,066.67 ps
     - func
     - spine, all banks, all SRAMs
   * - ``ring_clk``
     - 200 MHz
     - 5,000 ps
     - func
     - ring domain, 112 flops
   * - ``scan_clk``
     - 100 MHz
     - 10,000 ps
     - shift
     - every flop and SRAM, through the clock muxes

The three clocks are asynchronous to each other. ``clk`` and ``ring_clk``
meet only in the ring crossing, whose paths are bounded by one period of
the destination clock without clock latency and have no hold check. A clock
mux at the root of the core tree and one at the root of the ring tree
select ``scan_clk`` while ``test_mode`` is high. Setup is signed off at SS
(0.63 V, 100 C) with 5% OCV, and hold at SS and FF.

Insertion and tree balance
--------------------------

The chip's clock tree sees the slice as one sink on each clock pin. The
insertion from each pin to the slice's flops and SRAM clock pins is given
in the following table, as the earliest early arrival at FF and the latest
late arrival at SS, for balancing the slice against the chip's other sinks.

.. list-table::
   :header-rows: 1
   :widths: 20 18 22 22 18

   * - Clock
     - Sinks
     - Early, FF
     - Late, SS
     - Run
   * - ``clk``, spine
     - 6,466
     - 269.8 ps
     - 574.7 ps
     - flat_timing_4
   * - ``clk``, bank copies
     - 8 x 1,813
     - 262.4 ps (``bank[7]``)
     - 568.1 ps (``bank[3]``)
     - flat_timing_4
   * - ``clk``, whole slice
     - 20,970
     - 262.4 ps
     - 574.7 ps
     - flat_timing_4
   * - ``scan_clk``, shift
     - 8 x 485 and 4,563 timed
     - 277.0 ps (``bank[7]``)
     - 586.7 ps (spine)
     - flat_timing_4
   * - ``ring_clk``
     - 112
     - 344.7 to 346.2 ps, midway
     - 560.3 to 562.8 ps, midway
     - release_1

The insertion of ``clk`` is held under 595 ps from the pin to every sink,
and is 574.7 ps late at SS. Its skew across the hierarchy is 42.1 ps at SS
and 36.8 ps at FF against 100 ps (flat_timing_4). In shift mode flat timing
passes no clock edge through a clock gate whose test enable is held high,
so only the sinks listed for ``scan_clk`` are timed there. The sign-off
times them all. No early or late arrival is recorded for ``ring_clk``, so
its figures are the arrivals midway between early and late from the routed
top's clock report.

The port budgets of section 2.2 count from the mean clock arrival at the
slice's port registers. The sign-off measures it at 518.6 ps at SS and
298.8 ps at FF for ``clk``, at 577.6 ps and 356.7 ps for ``ring_clk``, and
at 534.9 ps and 307.8 ps for ``scan_clk`` in shift mode (top_signoff_4).
The chip's registers at the far end of each link must be timed against
these arrivals. The ``clk`` port registers lie within 12.0 ps of the mean,
against a limit of 30 ps (top_signoff_4).

Clock table by instance
-----------------------

Insertion, skew and hold slack of each bank copy and of the spine are given
in the per-instance clock table of the Quzhou-PRA specification, section
Clock tree, together with the slack at each copy's boundary. That table is
kept there and is not repeated here.

In scan capture ``scan_clk`` at 10,000 ps reaches the core and ring trees
together, and ``make clock-table-capture`` adds both capture scenes to the
table. Hold does not depend on the period, so the boundary setup and hold of
every copy, the crossings between the core and ring domains and the skew
across the hierarchy are judged there against the functional limits. The
skew counts the 112 ring registers with the spine and is 42.1 ps at SS and
36.8 ps at FF. The worst hold between spine and bank is +17.5 ps at FF
(control pins of ``bank[1]``), and the scan input of ``bank[0]`` holds
with +10.4 ps. Insertion is reported but not judged, because its 595 ps
limit is set for ``clk``, and is 592.0 ps late at SS (clock_table_capture_1).

Resets
======

Lengths and timing
------------------

Each clock domain has its own reset, given in the following table. Both
resets are active low and asserted asynchronously at the pin. Each passes
through two flops on its domain clock and is then used as a synchronous
reset, because the ASAP7 scan flops have no asynchronous reset.

.. list-table::
   :header-rows: 1
   :widths: 16 14 26 44

   * - Reset
     - Domain
     - Minimum pulse
     - Bound at the pin
   * - ``rst_n``
     - ``clk``
     - 32 ``clk`` cycles (34.1 ns)
     - 1,066.67 ps in func and 10,000 ps in shift, no hold
   * - ``ring_rst_n``
     - ``ring_clk``
     - 8 ``ring_clk`` cycles (40 ns)
     - 5,000 ps in func and 10,000 ps in shift, no hold

A pin pulse of ``n`` cycles holds the internal reset for at least ``n - 1``
cycles, and the clock of the domain must run while its reset is held. The
banks enter and leave reset two core cycles after the spine. The resets may
be asserted alone or together, in any order. The minimum lengths are
derived in the Quzhou-PRA specification, section Resets. A core reset must
last until the ring side has seen the core in reset and its lowered request
has reached the core, which takes at most 26.4 ns.

Each reset alone
----------------

What each reset alone does at the ports is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Effect
   * - ``rst_n``
     - Until the synchronized reset is asserted, two or three core edges
       after the pin falls, the lanes and links still transfer, and
       requests taken then are dropped without a grant. From then on
       ``req*_ready`` and ``gnt*_valid`` are low, every request in flight is
       dropped without a grant, the configuration takes its reset values
       with ``ENABLE`` = 1 and ``RESET_SEEN`` = 1, and every counter is 0.
       After the reset each bank clears its SRAMs, and ``req*_ready`` stays
       low and ``CTRL`` reads 0x7 until all banks have finished. A request
       can first transfer at the 264th core edge after ``rst_n`` rises (the
       265th where the reset synchronizer resolves late). A pending ring access ends with status 0x04 or with its
       normal answer, and the ring keeps forwarding frames.
   * - ``ring_rst_n``
     - While the synchronized ring reset is active the slice drives idle
       symbols and cuts any frame passing through. A core access that has
       already been made stays made, and its answer is lost. After the
       reset the slice parses nothing until it has sampled an idle symbol at
       its input, so the rest of a cut frame is dropped whole. The
       configuration, the claims and the lanes are not affected.

A core reset erases every claim, and the slice comes up enabled with the
reset key and port range (ports 1,024 to 65,535). The session table engine
must therefore treat every grant received before a core reset as void, and
the ring master must watch ``RESET_SEEN`` and write the configuration
again.

Register ring
=============

Chaining and slice address
--------------------------

The sixteen slices of the chip form one register ring. ``ring_out_data``
and ``ring_out_frame`` of each slice drive ``ring_in_data`` and
``ring_in_frame`` of the next, and the ring master closes the loop.
``ring_clk`` and ``ring_rst_n`` reach every slice. A slice answers only the
frames whose header carries its own address, which it takes from its
``slice_id`` strap, so the sixteen straps must be tied to the distinct
values 0 to 15. The strap is bounded only by one ring period from the pin
and has no hold check, so it must not change while the slice runs.

The ring budgets are 2,500 / 0 ps at the inputs and at the outputs, and
together they split one ring period between two neighbouring slices. The
wire between the slices and the skew of ``ring_clk`` between them are paid
from the margin, which is +1,688.7 ps at SS on the outputs
(flat_timing_4).

Frame timing
------------

The ring carries one 9-bit symbol per ``ring_clk`` cycle, and a frame is 19
symbols with the frame bit set. The timing of a frame is given in the
following table, at 200 MHz.

.. list-table::
   :header-rows: 1
   :widths: 52 22 26

   * - Item
     - Ring cycles
     - Time
   * - Symbol
     - 1
     - 5 ns
   * - Frame
     - 19
     - 95 ns
   * - Gap between frames
     - at least 1 idle symbol
     - at least 5 ns
   * - Delay through one slice, ``ring_in_*`` to ``ring_out_*``
     - 2
     - 10 ns
   * - Delay through sixteen slices
     - 32
     - 160 ns
   * - Answer window in the addressed slice, symbol 5 to symbol 14
     - 9
     - 45 ns
   * - Core access in the addressed slice, from symbol 5
     - about 5
     - about 25 ns

The addressed slice writes its status into symbol 14 and the read data into
symbols 15 to 18 as they pass. It refuses an access with status 0x05 when
the previous acknowledge is still high at symbol 5, and with 0x04 when it
sees the core in reset. A frame that returns short has an unknown outcome.
The symbols, statuses and registers are given in the Quzhou-PRA interface
specification, section Register ring.

Power
=====

Straps
------

The top's grid is given in the following table, from
``flow/pra_top/pdn.tcl``. The straps of each layer run in pairs of
``VDD`` and ``VSS``.

.. list-table::
   :header-rows: 1
   :widths: 10 16 16 58

   * - Layer
     - Width
     - Pitch
     - Use
   * - M1, M2
     - 0.018 um
     - every row
     - rails of the spine and corridor rows
   * - M5
     - 0.120 um
     - 4.320 um
     - straps of the spine and corridors
   * - M6
     - 0.288 um
     - 8.640 um
     - straps of the spine and corridors
   * - M7
     - 0.544 um
     - 5.400 um
     - straps across the whole strip, dropped onto the banks' M6 supply
       pins
   * - M8
     - 1.600 um
     - 10.000 um
     - east and west, tying the M9 columns together
   * - M9
     - 1.600 um
     - 50.000 um
     - north and south, one pair on each bump column, ``VDD`` centred
       3 um west of the column and ``VSS`` 3 um east of it. These are the
       top's supply pins.

Bumps
-----

The drop figures assume the bump pattern of the sign-off configuration
(``power.sources`` in ``signoff/pra_top.toml``). Bumps lie on a 50 um grid,
at x = 29 + 50i um (i = 0 to 19) and y = 34 + 50j um (j = 0 to 2). A bump
carries ``VDD`` where ``i + j`` is even and ``VSS`` where it is odd, which
gives 30 bumps of each net. Each bump feeds its own net's M9 strap of its
column, and its 16 um pad is taken as nine feed points 2 um apart along
that strap, 270 points for each net. A bump map that differs from this
pattern needs a new drop analysis.

Drop and power
--------------

The static drop and the power are given in the following table. Drops are
in percent of the 0.70 V typical supply, with ideal supplies at the feed
points. Power is that of the workload run at TT. All these figures rest on
the SRAM's abstract model and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 34 30 14 22

   * - Figure (estimate)
     - Value
     - Limit
     - Run
   * - Drop at the top, ``VDD``
     - 1.57 % (11 mV) at ``bank[4]``
     - 2 %
     - top_signoff_4
   * - Drop at the top, ``VSS``
     - 1.57 % (11 mV) at ``bank[0]``
     - 2 %
     - top_signoff_4
   * - Drop in a bank, ``VDD``
     - 0.19 % (1.3 mV) at SRAM 2
     - 1 %
     - bank_signoff_5
   * - Drop in a bank, ``VSS``
     - 0.21 % (1.46 mV)
     - 1 %
     - bank_signoff_5
   * - Power of a bank
     - 39.0 mW, 35.1 mW of it in the four SRAMs
     -
     - bank_signoff_5
   * - Power of the slice
     - 336.7 mW, 312.2 mW of it in the eight banks
     -
     - top_signoff_4

The drops of the two levels add, to at most 1.78 % against 3 % per rail.
A bank is analysed fed at its M6 supply pins and the top at its bumps, with
each bank drawing the power of its own run. The SRAMs count 6 mW each by
the specification's limits, and the abstract's typical Liberty view adds
11.1 mW for the four of a bank. The activity comes from a simulation
without cell delays, so glitch power is left out.

Bank partition
==============

.. image:: pra_bank_layout.png
   :alt: Routed pra_bank, 105.2 x 140 um, four SRAMs standing upright as two mirrored pairs

Abstract
--------

The partition is delivered as an abstract, Liberty views at SS, TT and FF,
and a GDS, all written from the routed bank. The abstract is a block of
105.192 x 140.000 um with obstructions on M1 to M6. Its supply pins are 32
``VDD`` and 32 ``VSS`` straps on M6, 0.288 um wide, across the whole width
at a pitch of 4.32 um, which the top's M7 straps take by vias. The signal
pins are placed as in the following table, in the bank's own frame
(bank_signoff_5).

.. list-table::
   :header-rows: 1
   :widths: 40 10 8 42

   * - Pins
     - Edge
     - Layer
     - Position
   * - ``clk``
     - north
     - M5
     - x = 52.620 um
   * - ``rst``, ``clear_start``
     - north
     - M5
     - x = 58.668 and 53.676 um
   * - ``probe_*_0`` (29 pins)
     - north
     - M5
     - x = 41.484 to 44.172 um
   * - ``probe_*_1`` (29 pins)
     - north
     - M5
     - x = 76.716 to 79.404 um
   * - ``commit_*_0``, ``result_*_0`` (17 pins)
     - south
     - M5
     - x = 42.636 to 44.172 um
   * - ``commit_*_1``, ``result_*_1`` (17 pins)
     - south
     - M5
     - x = 73.452 to 74.988 um
   * - ``almost_full``, ``idle``, ``clear_busy``
     - south
     - M5
     - x = 46.284 to 51.852 um
   * - ``scan_in[3:0]``, ``scan_en``, ``test_mode``
     - west
     - M4
     - y = 117.084 to 118.044 um
   * - ``scan_out[3:0]``
     - east
     - M4
     - y = 117.084 to 117.660 um, level with ``scan_in``

In the mirrored copies (banks 4 to 7) east and west are exchanged and the
x positions mirrored. The top drives both probe tag pins of a bank from one
net and both commit tag pins from another. The bank's clock tree adds 246 ps
on average at SS and at most 282.7 ps late, with a skew of 20.6 ps
(bank_signoff_5, release_1). The port registers lie within 10.3 ps of
the mean arrival (bank_signoff_5).

Port budgets
------------

One set of budgets holds in every placement of the bank and in both modes,
because each input is registered next to its pin, each output leaves a
register next to its pin, and the spine drives and captures the bank buses
from and into registers with a whole cycle for the wire. The budgets are
given in the following table, counted from the mean arrival of the core
clock at the bank's registers (``constraints/pra_bank_ports.sdc``,
``signoff/pra_bank.toml``).

.. list-table::
   :header-rows: 1
   :widths: 20 14 14 52

   * - Ports
     - Max
     - Min
     - Reason
   * - Inputs
     - 600 ps
     - 40 ps
     - The top has 600 ps for its launch and the corridor wire. The 40 ps
       minimum is the earliest change that the top's launching register and
       at least one corridor repeater give.
   * - Outputs
     - 600 ps
     - 0 ps
     - The bank has the rest of the cycle for its output register, and the
       top 600 ps for the wire to its capturing register.

Inputs are taken as driven by a ``BUFx4_ASAP7_75t_R`` and outputs as loaded
with 4 fF. The Liberty views are written from constraints without a driving
cell, because a driver on the clock pin would be counted into every arc. In
shift mode the bank's ``clk`` pin carries ``scan_clk`` at 10,000 ps with
the same budgets.

Margins by port group
---------------------

The margins measured at the bank's port groups are given in the following
table. The bank's own sign-off times one copy against the budgets above,
the top's sign-off times the bank pins through the bank's Liberty views, and
flat timing times all eight copies with both levels' parasitics. A record
gives only the worst path of each check, so a group has a figure of its own
only where that path falls in it.

.. list-table::
   :header-rows: 1
   :widths: 22 7 25 23 23

   * - Group
     - Pins
     - One copy against the budgets (bank_signoff_5)
     - Top, Liberty views (top_signoff_4)
     - Worst of eight copies, flat (flat_timing_4)
   * - Probes, ``rst``, ``clear_start`` (north inputs)
     - 60
     - hold +15.1 ps at SS (``probe_bucket_0[9]``)
     - not recorded
     - setup +210.0 ps at SS (probes, ``bank[5]``), hold +17.5 ps at FF
       (``clear_start``, ``bank[1]``)
   * - Commits (south inputs)
     - 16
     - not recorded
     - not recorded
     - setup +233.1 ps at SS (``bank[1]``), hold +36.9 ps at FF (``bank[2]``)
   * - Results and flags (south outputs)
     - 21
     - setup +103.7 ps at SS (``clear_busy``), hold +109.9 ps at SS
       (``result_free_slot_0[1]``)
     - not recorded
     - setup +194.7 ps at SS (``clear_busy``, ``bank[0]``), hold +43.0 ps at
       FF (results, ``bank[7]``)
   * - Scan inputs (west)
     - 6
     - not recorded
     - hold +7.9 ps at FF in shift (``scan_in[0]`` of ``bank[0]``)
     - setup +232.5 ps at SS, hold +11.7 ps at FF (``bank[0]``)
   * - Scan outputs (east)
     - 4
     - hold +44.8 ps at FF (``scan_out[1]``)
     - not recorded
     - setup +249.1 ps at SS (``bank[7]``), hold +28.5 ps at FF (``bank[6]``)

Every group meets timing in every copy, in both modes. The flat figures are
the worst over the eight copies of the functional mode, where each group's
worst lies, and are listed copy by copy with their start and end registers
in the per-instance clock table (Quzhou-PRA specification, section Clock
tree). Setup falls with a copy's distance from the spine, while hold at FF
is lowest in the middle copies of the west side, where the clock reaches
the bank a few ps after the spine's launching registers.
Paths through the SRAMs rest on their typical-only view and are estimates.

Scan and test
=============

Chains
------

Every flop is on one of six chains, all of which start and end at the west
pins. The chains are listed in the following table (release_1).

.. list-table::
   :header-rows: 1
   :widths: 10 22 44 12 12

   * - Chain
     - Ports
     - Contents
     - Flops
     - Clock in func
   * - 0 to 2
     - ``scan_in[k]``, ``scan_out[k]``
     - chain k of bank 0, then of bank 1, and so on to bank 7
     - 3,624 each
     - ``clk``
   * - 3
     - ``scan_in[3]``, ``scan_out[3]``
     - chain 3 of bank 0 to bank 7
     - 3,600
     - ``clk``
   * - 4
     - ``scan_in[4]``, ``scan_out[4]``
     - spine flops of the core domain
     - 6,466
     - ``clk``
   * - 5
     - ``scan_in[5]``, ``scan_out[5]``
     - flops of the ring domain
     - 112
     - ``ring_clk``

The chains hold 21,050 flops in all. A bank's four chains hold 453, 453,
453 and 450 flops (release_1). At 100 MHz the longest chain, chain 4,
takes 64.7 us to load. Every chain was flushed through the routed top with
the routed bank in each copy, without a mismatch (release_1).

Modes
-----

The slice is constrained in the two modes given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 12 14 12 62

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - func
     - 0
     - 0
     - ``clk`` on the core tree and ``ring_clk`` on the ring tree
   * - shift
     - 1
     - 1
     - ``scan_clk`` on both trees, with every clock gate held open

``test_mode`` selects the clock at both clock muxes and is static in each
mode. ``scan_en`` is the shift enable of every scan flop and the test
enable of every clock gate. In shift mode the ring tree is balanced against
the core tree at SS (top_cts_1), so that the core and ring chains share
``scan_clk``. Hold in shift mode is met with +12.7 ps at FF in flat timing
(flat_timing_4). A capture cycle, with ``scan_en`` low while ``test_mode``
is high, is timed as its own mode in flat timing and on the bank alone
(section Capture), but not simulated.

Capture
-------

In a capture cycle ``test_mode`` stays at 1 and ``scan_en`` is low, so both
clock muxes pass ``scan_clk`` and every one of the 21,082 registers loads
its functional input on it: 20,970 in the core domain (the spine, the eight
bank copies and their SRAMs) and 112 in the ring domain. The core and ring
domains therefore pulse together on one clock, and the crossings between
them (the first stages of the synchronisers and the registers that load
held request and answer data) are timed as single-cycle paths, with no
exception. The clock gates follow their functional enable, so each bank's
``clk`` pin carries ``scan_clk`` through the top's trunk as in func mode.
The ports take the shift budgets of section 2.2 against the mean
``scan_clk`` arrival, and the resets and ``slice_id`` keep their shift
bounds. The constraints are ``constraints/test/pra_top_capture.sdc`` and
``constraints/test/pra_bank_capture.sdc``.

Capture was timed at 10,000 ps on release 1.0, flat with both levels'
parasitics and on the bank alone (flat_timing_capture_1). The worst slack
of each group of paths is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Paths
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
   * - Whole slice, flat
     - +5,182.6 ps
     - +23.5 ps
     - +5,577.9 ps
     - +10.4 ps
   * - Core to ring crossings
     - +9,589.9 ps
     - +116.7 ps
     - +9,785.6 ps
     - +43.5 ps
   * - Ring to core crossings
     - +9,117.8 ps
     - +107.1 ps
     - +9,556.3 ps
     - +39.4 ps
   * - ``scan_in`` to registers
     - +5,403.0 ps
     - +85.2 ps
     - +5,666.0 ps
     - +10.4 ps
   * - Registers to ``scan_out``
     - +5,280.1 ps
     - +302.3 ps
     - +5,631.5 ps
     - +131.3 ps
   * - Bank alone
     - +9,006.3 ps
     - +15.7 ps
     - +9,191.1 ps
     - +13.6 ps

The ring tree is balanced against the core tree for shift, and in capture
the means of the two domains lie 10.7 ps apart at SS (525.1 and 535.8 ps)
and 0.6 ps at FF (309.4 and 308.8 ps). Each crossing must still cover the
early and late derates of two trees that share only the first stages of
the ``scan_clk`` tree, about 45 ps at FF. The layout repairs hold on the
crossings in the shift constraints, where they share ``scan_clk`` as in
capture, so they carry the hold buffers that this needs.

The chip's test team must keep the following for the capture figures to
hold.

* ``test_mode`` is held at 1 through every shift and capture cycle, so that
  the ring domain never runs on ``ring_clk`` while the core domain runs on
  ``scan_clk``.
* No two ``scan_clk`` edges of a capture lie closer than 10,000 ps. A
  capture at the core clock's period is not timed.
* ``scan_en`` changes only between ``scan_clk`` edges. It is held by case
  analysis in shift and capture and timed only in func mode, from the pin
  to every flop and clock gate within one core period, so it must change at
  least 1,066.67 ps before the next ``scan_clk`` edge and not before the
  mean clock arrival after the previous one.
* ``rst_n``, ``ring_rst_n`` and ``slice_id`` are held steady during a
  capture, because they have no hold check and their first registers may
  take either edge.
* The functional ports are driven and strobed against ``scan_clk`` with
  the shift budgets, 4,000 ps and 0 ps from the mean arrival.

Capture is not simulated. Releases 1.0 and 1.1 keep their sign-off
configurations, which list the func and shift modes only, so their capture
figures come from the project's flat timing alone; the sign-off command
times every mode that a configuration lists, and the 1,000 MHz grade's
configurations list capture as a third mode (grade_signoff_1).

Capture at the chip
-------------------

In a capture cycle the clock muxes pass ``scan_clk`` to both trees, as in
shift mode, so the slice's ports have the arcs of shift mode. Chip timing of
capture must read the shift views (``pra_top_shift_SS.lib``, ``_TT`` and
``_FF``), not the functional ones, whose arcs hang on ``clk`` and
``ring_clk``. No capture view is written. The hand-off check times both
levels in capture against the shift views within its 10 ps, and the Test
modes part of section Hand-off views gives the reason. No view has an arc
on ``scan_en``, which both modes hold constant. The chip must change it at
the slice's pin no sooner than 338.2 ps after a rising edge of ``scan_clk``
there and no later than 752.8 ps before the next (at SS, which sets both
limits, handoff_3).

What the sign-off left out
==========================

Both levels pass the whole sign-off. The checks that it sampled, left out
or based on estimates are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 18 58 24

   * - Item
     - What was run
     - Run
   * - DRC
     - The deck ran on a sample of windows, 36 of the bank's 154 and 344 of
       the top's 1,717. The other windows were not checked. Markers in the
       rules that the kit's stock blocks break too are not judged (17,074 in
       the bank, 364,705 at the top).
     - bank_signoff_5, top_signoff_4
   * - Antennas
     - Not judged, because the ASAP7 kit has no antenna rules.
     - bank_signoff_5, top_signoff_4
   * - LVS
     - The kit has no LVS deck. The metal and vias of the GDS were traced
       to the cell pins, and no device was extracted. The SRAMs are black
       boxes taken as their LEF pins, and at the top the banks were traced
       to their pins only.
     - bank_signoff_5, top_signoff_4
   * - SRAM timing
     - The SRAM model has a typical view only. The bank's constraints and,
       for every bank copy, the flat timing's SRAM constraints derate its
       delays and checks by 10 % at every corner, and every path through an
       SRAM is an estimate.
     - bank_signoff_5, make_signoff_2
   * - SRAM power and drop
     - Rest on the abstract model with 6 mW per SRAM added, and are
       estimates.
     - bank_signoff_5, top_signoff_4
   * - Power activity
     - Taken from a simulation without cell delays, so glitch power is left
       out.
     - bank_signoff_5, top_signoff_4
   * - Parasitics
     - One set of RC rules serves the slow and the fast corner.
     - bank_signoff_5, top_signoff_4
   * - Equivalence
     - Compared with ``scan_en`` at 0 only, and ``scan_out`` is not
       compared. Against the RTL, one compare point of the bank (the write
       buffer's ``almost_full``) and 198 of the top's 20,539 (among them the
       hash's block offsets) rest on 64 random runs of 20,000 cycles instead
       of a proof.
     - bank_signoff_5, top_signoff_4
   * - Crossings
     - Searched in func mode only. ``slice_id`` is listed as a static strap
       and not verified.
     - top_signoff_4
   * - Banks at the top
     - The top's sign-off times the banks through their Liberty views. Flat
       timing covers the paths through them.
     - top_signoff_4, flat_timing_4
   * - Shift timing, flat
     - Gated flops get no shift clock in flat timing, so 485 of a bank's
       1,813 sinks and 4,563 of the spine's 6,466 are timed there. The
       sign-off times them all.
     - flat_timing_4
   * - Scan capture
     - Timed for releases 1.0 and 1.1 by the project's flat timing and on
       the bank alone at SS and FF, since their sign-off configurations
       list the func and shift modes only; the sign-off command times
       every mode listed, and the grade's configurations list capture.
       Not simulated: the scan flush only shifts, on netlists without
       cell delays.
     - flat_timing_capture_1, release_1; the ECO'd top: counter_clear_eco_1, release_2

The 1,000 MHz grade
===================

Release 1.2 adds a grade of the slice whose core clock runs at 1,000 MHz
(1,000.0 ps). It has release 1.1's function and is release 1.1's routed
bank and top with faster thresholds on 21 and 25 cells, so the outline,
pins, pin order, bump map, power grid, clock tree and every cell place are
those of release 1.1 (grade_eco_1). Either grade fits the same slot. The
grade is signed off: in the release run at commit 28ade8d (release_5) both
of its sign-off runs end in SIGNOFF PASS at the release bars
(pra_bank_1000_signoff_5 and pra_top_1000_signoff_5), with the testbench
and model mended for three faults that failed a correct slice at the
grade's period (bench_mend_1). What the grade changes for the chip is
given in the following table; everything not listed is as for release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Item
     - Release 1.1
     - 1,000 MHz grade
     - Run
   * - ``clk`` period
     - 1,066.67 ps
     - 1,000.0 ps
     - -
   * - ``rst_n`` and ring-to-core bound
     - 1,066.67 ps
     - 1,000.0 ps
     - -
   * - Request, grant and ring budgets
     - 480, 430, 2,500 ps
     - unchanged (absolute)
     - -
   * - Bank port budgets
     - 600 / 40 in, 600 / 0 out
     - unchanged
     - grade_timing_1
   * - Setup at SS, flat
     - +41.6 ps
     - +24.5 ps
     - grade_signoff_1
   * - Hold at FF, flat (func, capture)
     - +12.7, +12.6 ps
     - +12.7, +12.6 ps
     - grade_signoff_1
   * - Insertion, skew across the hierarchy
     - 574.8 ps, 42.3 / 36.8 ps
     - 574.8 ps, 42.3 / 36.8 ps
     - grade_signoff_1
   * - SLVT share, bank and top
     - 9.8 %, 5.8 %
     - 9.9 %, 5.8 %
     - grade_eco_1
   * - Power of a bank, of the slice (estimates)
     - 39.0, 336.7 mW
     - 40.0, 345.8 mW
     - grade_signoff_1
   * - Static drop, bank and top (estimates)
     - 0.21 %, 1.57 %
     - 0.22 %, 1.64 %
     - grade_signoff_1
   * - ``scan_en`` window at the pin, SS (FF)
     - 338.4 ps after, 752.8 ps before (181.3, 461.0)
     - unchanged: 338.4, 752.8 (181.3, 461.0)
     - grade_scan_enable_1

The clock table of the grade is the same per instance as release 1.1's,
because no clock tree cell or wire changed; its boundary slacks at SS are
66.7 ps smaller, with the worst spine-to-bank setup path at +143.1 ps
(``bank[5]`` probe pins) and the worst bank-to-spine path at +134.3 ps
(``bank[5]`` status pins). The grade's bank views carry its own timing:
the bank's SS view gives a minimum period of 983.7 ps, where release 1.1's
gives 1,005.2 ps, so a top at 1,000 MHz must take the grade's bank views.
Power and drop come from the workload run at the grade's period and rest
on the SRAM's abstract model.

Six-bank derivative
===================

``pra_top_6bank`` is a smaller slice for a chip of its own. It has release
1.1's function at 937.5 MHz with six copies of ``pra_bank`` in place of
eight, so it holds 24 SRAMs, keeps up to 49,152 claims and offers six
candidate ports to an allocation. The banks are release 1.1's partition as
signed off, used through the same abstract, Liberty views, netlist and GDS.
Only the top was synthesized and laid out again, from release 1.1's RTL
with ``NUM_BANKS`` = 6 and a release port split of its own (Quzhou-PRA
specification, section Six-bank derivative). The port names, clocks,
resets, register ring, modes and port budgets are those of the slice, and
everything that this section does not give is as for release 1.1.

The figures below come from the derivative's final layout stage (``9_eco``
in ``build/pra_top_6bank``) and its stage reports, unless they name a run.
The derivative carries release 1.3's held ``PORT_BASE`` and is laid out
from it. Its whole sign-off run on the development build
(six_bank_signoff_3, ``signoff/pra_top_6bank.toml``) ended in SIGNOFF
PASS, and flat timing with the six banks takes that run's parasitics
(make_signoff_2). The release run from an empty build folder has not been
made.

Outline and banks
-----------------

The outline is given in the following table. The origin is the south-west
corner of the die. The height, the corridors and the channels are those of
the slice.

.. list-table::
   :header-rows: 1
   :widths: 30 46 24

   * - Item
     - Value
     - Source
   * - ``pra_top_6bank`` die
     - 737.154 x 168.210 um (4.38:1), 123,997 um2
     - ``9_eco.def``
   * - ``pra_top_6bank`` core
     - 736.074 x 167.130 um, 0.540 um inside the die
     - ``9_eco.def``
   * - Bank row
     - y = 14.064 to 154.064 um
     - ``9_eco.def``
   * - Corridors
     - 14.064 um south, 14.146 um north of the bank row
     - ``9_eco.def``
   * - Spine
     - x = 338.616 to 398.592 um (59.976 um)
     - ``9_eco.def``
   * - Channels between banks
     - 10.008 um
     - ``9_eco.def``
   * - End margins
     - 3.024 um west, 2.970 um east
     - ``9_eco.def``
   * - Standard cells at the top
     - 33,363, besides 9,481 taps and the fill
     - ``reports/9_eco.area.rpt``
   * - Routing layers
     - M1 to M7 for signals, M8 and M9 for power, as ``pra_top``
     - ``signoff/pra_top.limits.toml``

The banks stand in the columns given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Column
     - x from (um)
     - x to (um)
     - Orientation
   * - ``bank[0].u_bank``
     - 3.024
     - 108.216
     - R0
   * - ``bank[1].u_bank``
     - 118.224
     - 223.416
     - R0
   * - ``bank[2].u_bank``
     - 233.424
     - 338.616
     - R0
   * - Spine
     - 338.616
     - 398.592
     -
   * - ``bank[5].u_bank``
     - 398.592
     - 503.784
     - MY
   * - ``bank[4].u_bank``
     - 513.792
     - 618.984
     - MY
   * - ``bank[3].u_bank``
     - 628.992
     - 734.184
     - MY

Banks 0 to 2 stand west of the spine from the west end inwards, and banks 3
to 5 east of it from the east end inwards, mirrored about the vertical
axis, as banks 0 to 3 and 4 to 7 do on the slice. The derivative is
272.106 um narrower than the slice and does not fit the slice's slot.

Pins
----

The derivative has the slice's 433 signal ports, with the same names,
widths and directions. The pins are placed as given in the following table
(``9_eco.def``).

.. list-table::
   :header-rows: 1
   :widths: 36 10 8 46

   * - Pins
     - Edge
     - Layer
     - Position
   * - ``rst_n``, ``clk``, ``scan_clk``
     - north
     - M5
     - x = 368.076, 368.556 and 369.084 um
   * - ``req0_*`` (130 pins)
     - north
     - M5
     - x = 342.732 to 367.500 um
   * - ``req1_*`` (130 pins)
     - north
     - M5
     - x = 369.660 to 394.428 um
   * - ``gnt0_*`` (66 pins)
     - south
     - M5
     - x = 342.780 to 367.404 um
   * - ``gnt1_*`` (66 pins)
     - south
     - M5
     - x = 369.756 to 394.380 um
   * - ``ring_clk``, ``ring_in_*``, ``ring_out_*``, ``ring_rst_n``,
       ``slice_id`` (24 pins)
     - west
     - M4
     - y = 1.260 to 12.732 um, facing the south corridor
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out`` (14 pins)
     - west
     - M4
     - y = 155.628 to 166.764 um, facing the north corridor
   * - ``VDD``, ``VSS``
     - over the die
     - M9
     - 15 straps of each net over the full height, ``VDD`` at
       x = 26 + 50i um and ``VSS`` at x = 32 + 50i um (i = 0 to 14)

``clk`` enters at the middle of the north edge. The north and south pins
are those of the slice moved 136.080 um west with the middle of the die, so
the request and grant pins lie over the spine, within 26 um of ``clk``, and
inside the middle thirds of their edges (x = 245.718 to 491.436 um). The
chip should bring the request links to the middle of the north edge and the
grant links to the middle of the south edge. The west pins stand at the
same heights as on the slice.

Bumps
-----

The drop figures assume the bump pattern of the derivative's sign-off
configuration (``power.sources`` in ``signoff/pra_top_6bank.toml``), which
is the slice's grid from the west edge. Bumps lie on a 50 um grid, at
x = 29 + 50i um (i = 0 to 14) and y = 34 + 50j um (j = 0 to 2), so the
chip can keep the slice's bump pattern over the derivative's 737 um. A
bump carries ``VDD`` where ``i + j`` is even and ``VSS`` where it is odd,
which gives 23 bumps of ``VDD`` and 22 of ``VSS``. Each bump feeds its own
net's M9 strap 3 um beside its column as on the slice, and the feed points
are listed in ``build/pra_top_6bank/bumps_VDD.csv`` and ``bumps_VSS.csv``.
The static drop at the top is 1.19 % on ``VDD`` and 1.39 % on ``VSS``
against 2 % (``reports/5_place.ir.rpt``, six_bank_place_4). These figures
come from the placed layout and the SRAM's abstract model at 6 mW per SRAM
and are estimates. The sign-off command's drop on the routed top, at the
workload's power with the same bumps, is 1.79 % on ``VDD`` and 1.57 % on
``VSS`` (six_bank_signoff_3), also an estimate.

Function at the ports
---------------------

What the chip sees differently at the ports and in the registers is given
in the following table. The formats of requests, grants and ring frames do
not change.

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Item
     - ``pra_top``
     - ``pra_top_6bank``
   * - Banks and SRAMs
     - 8 and 32
     - 6 and 24
   * - Claims
     - 65,536
     - 49,152
   * - Candidates of an allocation
     - 8
     - 6
   * - Ports in a block
     - 16
     - 12
   * - Port of the range
     - ``16*(PORT_BASE + m) + 8*q + b``
     - ``12*(PORT_BASE + m) + 6*q + b``
   * - Ports after a core reset
     - 1,024 to 65,535
     - 768 to 49,151
   * - Highest port of any range
     - 65,535
     - 49,151
   * - Release of a port from 49,152 to 65,535
     - probed in its bank when in the range
     - not found, without a probe, for every range
   * - Occupancy registers
     - 0x10 to 0x17
     - 0x10 to 0x15
   * - Read of 0x16 or 0x17
     - ``OCCUPANCY_6`` or ``OCCUPANCY_7``
     - status 0x03

The bank count is not readable as a register. ``BANK_COUNT`` in the
configuration unit is 6 and ends the occupancy registers at 0x15, so a ring
master can tell the derivative from the slice by a read of 0x16, which
answers 0x03 on the derivative and 0x01 on the slice. ``PORT_BASE`` and
``PORT_BLOCKS`` keep their widths and reset values (64 and 4,032), and an
enable is refused when their sum is above 4,096, as on the slice. A range
therefore starts on a multiple of 12 and ends at port 49,151 at the
highest. A release of a port from 49,152 up is answered not found with its
own port in the grant, and it never frees the claim of the port 49,152
lower, which has the same bank and half. The formulas, the release outcomes
and the register map are given in the Quzhou-PRA interface specification,
sections Port range, Release probe and Register map.

Clocks
------

The derivative takes the slice's clocks, periods and uncertainties (section
3.1). Its trunk has three stages a side in place of four, so every ``clk``
sink is reached earlier than on the slice. The arrivals in the routed
layout are given in the following table, midway between early and late
arrival, with a bank's flops counted through the bank view's insertion
(``reports/9_eco.clock.rpt``).

.. list-table::
   :header-rows: 1
   :widths: 30 14 28 28

   * - Sinks
     - Count
     - SS
     - FF
   * - ``clk`` pins of the banks
     - 6
     - 226.1 to 238.8 ps
     - 131.4 to 142.2 ps
   * - Bank flops
     - 6 x 1,813
     - 432 to 483 ps
     - 253 to 288 ps
   * - Spine flops
     - 5,626
     - 462.9 to 487.4 ps, mean 478.8 ps
     - 265.1 to 277.6 ps, mean 271.2 ps
   * - Request and grant port registers
     - 615
     - 465.4 to 487.4 ps, mean 481.4 ps
     - 265.1 to 273.6 ps, mean 269.5 ps
   * - Ring flops, on ``ring_clk``
     - 112
     - 565.3 to 570.1 ps, mean 568.6 ps
     - 327.4 to 332.0 ps, mean 330.7 ps

The latest ``clk`` sink is reached at 487 ps at SS, inside the insertion
limit of 595 ps. The port registers lie within -13.4 to +8.6 ps of the
spine mean at SS, inside the 30 ps that their budgets allow. The port
budgets count from the mean arrival at the port registers, which the same
report of the slice's routed layout gives as 509.7 ps at SS, 28.3 ps later
than on the derivative. A chip that takes the derivative must therefore
time its link registers against the derivative's own arrivals.

Timing
------

Flat timing with the six bank copies and both levels' extracted
parasitics (make_signoff_2, ``make six-bank-flat-timing
six-bank-clock-table`` on the derivative's sign-off netlists), with the
SRAMs derated by 10 %, meets every limit. Its worst figures by mode are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Mode
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
   * - func
     - +46.8 ps
     - +29.4 ps
     - +293.2 ps
     - +11.4 ps
   * - shift
     - +5,255.6 ps
     - +37.0 ps
     - +5,641.6 ps
     - +11.6 ps

The clock table by instance is given in the following table (ps).
Insertion runs from ``clk`` to every flop and SRAM clock pin, the latest
at SS and the earliest at FF. The latest insertion is 530.1 ps against the
limit of 595 ps, and the skew across the hierarchy is 50.1 ps at SS and
27.9 ps at FF against 100 ps.

.. list-table::
   :header-rows: 1
   :widths: 18 10 14 14 10 10 8 8 8

   * - Instance
     - Clock pins
     - Insertion, FF min
     - Insertion, SS max
     - Skew SS
     - Skew FF
     - Hold SS
     - Hold FF
     - Hold shift
   * - ``bank[0]``
     - 1,813
     - 247.7
     - 500.5
     - 20.6
     - 15.9
     - 39.3
     - 11.4
     - 14.8
   * - ``bank[1]``
     - 1,813
     - 241.2
     - 504.4
     - 20.6
     - 15.9
     - 39.3
     - 13.6
     - 14.8
   * - ``bank[2]``
     - 1,813
     - 237.5
     - 511.6
     - 20.6
     - 15.9
     - 39.3
     - 13.6
     - 14.8
   * - ``bank[3]``
     - 1,813
     - 245.5
     - 497.6
     - 20.6
     - 15.9
     - 39.3
     - 13.6
     - 14.8
   * - ``bank[4]``
     - 1,813
     - 239.5
     - 502.1
     - 20.6
     - 16.0
     - 39.3
     - 13.6
     - 14.8
   * - ``bank[5]``
     - 1,813
     - 236.5
     - 510.8
     - 20.6
     - 15.9
     - 39.3
     - 13.6
     - 14.8
   * - spine
     - 5,626
     - 247.9
     - 530.1
     - 19.8
     - 12.4
     - 29.4
     - 11.6
     - 11.6

At the banks' edges the worst setup is +172.2 ps (``bank[3]``, inputs)
and the worst hold +22.6 ps at FF (``bank[1]``, inputs).

Scan capture is timed by the derivative's sign-off configuration, with the
banks through their views, and flat in the same run as above: setup
+5,251.1 ps at SS and hold +9.6 ps at FF, with the ring-to-core crossings
at +35.5 ps of hold.

Scan chains
-----------

The six chains keep their ports. Chains 0 to 3 enter ``bank[0]`` beside the
west pins, pass the banks in the order 0 to 5 and leave ``bank[5]`` beside
the spine. Their lengths are given in the following table, from the stitch
report of the layout (``logs/4_global_place.log``) and the bank's own
chains.

.. list-table::
   :header-rows: 1
   :widths: 10 22 44 24

   * - Chain
     - Ports
     - Contents
     - Flops
   * - 0 to 2
     - ``scan_in[k]``, ``scan_out[k]``
     - chain k of bank 0, then of bank 1, and so on to bank 5
     - 2,718 each
   * - 3
     - ``scan_in[3]``, ``scan_out[3]``
     - chain 3 of bank 0 to bank 5
     - 2,700
   * - 4
     - ``scan_in[4]``, ``scan_out[4]``
     - spine flops of the core domain
     - 5,626
   * - 5
     - ``scan_in[5]``, ``scan_out[5]``
     - flops of the ring domain
     - 112

The chains hold 16,592 flops in all. At 100 MHz the longest chain, chain 4,
takes 56.3 us to load. Capture is constrained as on the slice
(``constraints/test/pra_top_capture.sdc``), and the derivative's sign-off
configuration times it as a third mode. The chip must change ``scan_en``
at the derivative's pin between 383.0 ps after a rising edge of
``scan_clk`` and 914.2 ps before the next at SS, and between 241.5 ps and
547.0 ps at FF (``make SIX_BANK=1 handoff-scan-enable``,
six_bank_handoff_1, on the layout before release 1.3's mend; not measured
again), over 16,887 enable pins.

Hand-off
--------

``make SIX_BANK=1 handoff`` writes the derivative's views into
``build/handoff/six_bank/``. They are the 28 files of section 13.1, with
``pra_top_6bank`` in place of ``pra_top`` in the top's folder and its file
names. The ``pra_bank`` folder holds the files of release 1.1's hand-off
(``build/handoff/pra_bank``) byte for byte, and the check fails unless each
of them has the SHA-256 that release 1.1's manifest gives it. The top's
views come from the final layout stage and from the parasitics of the
derivative's whole sign-off run (``build/signoff/pra_top_6bank``), and its
SDC views from the slice's constraints. The manifest is written only once
``runs/runs.csv`` names a whole sign-off run of ``pra_top_6bank`` that
ended in PASS and whose build files have not changed since.

From the development build (six_bank_handoff_1) the 28 views were written
and every view check passed: both abstracts against their DEFs, both GDS
files, the three netlist checks (137,049 leaf cells with the banks as
netlists) and 18 Liberty comparisons, the top's within 1.09 ps of its own
timing. ``make SIX_BANK=1 handoff-bad`` failed on each bad input, and the
manifest names six_bank_signoff_2 for the top and bank_signoff_10 for the
bank. Those views are of the layout before release 1.3's mend. On release
1.3's layout every view check of the derivative passes, its top's Liberty
views within 1.31 ps of its own timing, but the hand-off stops at the
comparison with the slice's manifest, which the slice's hand-off does not
yet write (six_bank_handoff_2).

Hand-off views
==============

The views handed to the chip team are listed below. For release 1.0,
handoff_2 wrote them from the ECO stage (``9_eco``) of both levels, on the
build that bank_signoff_5 and top_signoff_4 signed off. The text below was
written for handoff_1, on the routed stage of an older tree. Its Liberty
differences are also those of the release views (handoff_2). The three
groups that are not compared read 276 to 512 ps better in the release views
than in the top's own timing (``rst_n`` at FF is the 276 ps), not 324 to
512 ps as given below.

For release 1.1, handoff_5 wrote the same 28 files in the build of the
release run (release_2): from the released bank, signed off there by
bank_signoff_7, and from the ECO stage of the top (``10_eco`` in
``build/counter_clear/pra_top``), signed off there by
counter_clear_signoff_5. The manifest's first line names the release, and
its last column the run that covers each file. Every view check passed,
with the Liberty differences of handoff_4 and, for the top, of release 1.0
within 0.01 ps.

For release 1.2, handoff_8 wrote release 1.1's 28 files again and
handoff_9 the grade's 28 files (``build/handoff/grade_1000/``), both in
the build of the release run (release_5). The grade's manifest names its
PASS runs, pra_bank_1000_signoff_5 and pra_top_1000_signoff_5; its
Liberty views carry the grade's period, and its SDC views give ``clk``
1,000.0 ps. Release 1.1's views keep their names and content for chips
that take the 937.5 MHz grade.

.. include:: integration_views.rst
