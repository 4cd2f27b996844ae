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

These notes describe release 1.3. Its top is the layout of the counter
clear stage (``10_eco`` in ``build/counter_clear/pra_top``), signed off by
the configuration ``pra_top_counter_clear`` under the design name
``pra_top``. A ring write to one of the six event counters (0x08 to 0x0D)
clears it and answers status 0x01 with data 0 (interface specification,
section Counters). The stage adds 755 cells to the routed top, removes 565
and resizes one. It moves no cell and changes no port, pin, pin order,
outline or clock tree cell (counter_clear_signoff_10). The partition
``pra_bank`` and all its views are byte-equal to those of earlier releases.

The figures below come from the development build's ``make signoff``
(make_signoff_2). It signed off the bank (bank_signoff_11) and the top
(counter_clear_signoff_10), timed both levels as one design with extracted
parasitics, and ran the project's own checks on the final layouts. A figure
from the layout's own stage reports names the run that built the layout
(release_port_1). A bank figure that names an earlier run was measured on
the same bank layout. Every figure that rests on the SRAM's abstract model
is marked as an estimate.

Both levels pass their whole sign-off. The top keeps +29.1 ps of setup at
SS and +12.9 ps of hold at FF, timed through the bank's Liberty views
(counter_clear_signoff_10). Flat timing, which derates the SRAMs of every
bank copy by 10 % as the bank's own constraints do, meets every limit in
func, shift and capture. Its worst setup at SS is the request path of
section 2.3, and its worst hold at FF, +12.9 ps, lies in the spine
(make_signoff_2). Release 1.3 is signed off: ``make signoff RELEASE=1``
from a clean checkout of commit 5f18c2d and an empty build folder
(release_6) rebuilt these layouts byte for byte and ended in SIGNOFF PASS
for every configuration, and the hand-off views were written and checked
from that build (handoff_12, six_bank_handoff_4).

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
     - counter_clear_signoff_10
   * - ``pra_top`` core
     - 1,008.180 x 167.130 um, 0.540 um inside the die
     - counter_clear_signoff_10
   * - ``pra_bank`` outline
     - 105.192 x 140.000 um, 14,726.9 um2
     - bank_signoff_11
   * - ``pra_bank`` core
     - 103.032 x 137.700 um
     - bank_signoff_11
   * - Bank row
     - y = 14.064 to 154.064 um
     - counter_clear_signoff_10
   * - Corridors
     - 14.064 um south, 14.146 um north of the bank row
     - counter_clear_signoff_10
   * - Spine
     - x = 453.768 to 555.504 um (101.736 um)
     - counter_clear_signoff_10
   * - Channels between banks
     - 9.960 to 10.008 um
     - counter_clear_signoff_10
   * - Placed cells
     - 41,374 in the spine and 17,277 in each bank, 179,590 in all
     - counter_clear_signoff_10, bank_signoff_11
   * - Routing layers
     - ``pra_top`` M1 to M7 for signals, M8 and M9 for power. ``pra_bank``
       M1 to M6.
     - ``signoff/*.limits.toml``

Bank placement
--------------

The banks stand in the columns given in the following table, as placed in
the signed-off layout (counter_clear_signoff_10).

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
Positions are pin centres in the signed-off layout
(counter_clear_signoff_10).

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
with setup at SS and hold at FF in func mode. The first two rows come from
flat timing, which links both levels' netlists and parasitics, with the
bank's once for each of the eight copies. The other rows come from the
top's sign-off, which reports the worst slack at every port and times the
banks through their Liberty views.

.. list-table::
   :header-rows: 1
   :widths: 34 18 22 26

   * - Ports
     - Setup, SS
     - Hold, FF
     - Run
   * - ``req*`` inputs to registers
     - +39.3 ps
     - +25.5 ps
     - make_signoff_2
   * - Registers to ``gnt*`` outputs
     - +239.3 ps
     - +55.2 ps
     - make_signoff_2
   * - ``gnt*_ready`` inputs
     - +89.2 ps
     - +32.8 ps
     - counter_clear_signoff_10
   * - ``req*_ready`` outputs
     - +280.4 ps
     - +100.3 ps
     - counter_clear_signoff_10
   * - ``ring_in_*`` inputs
     - +1,610.7 ps
     - +27.5 ps
     - counter_clear_signoff_10
   * - ``ring_out_*`` outputs
     - +1,581.9 ps
     - +208.6 ps
     - counter_clear_signoff_10

The request setup figure is the worst path of the slice. It runs from
``req1_valid`` through its port buffer and the adder of the intake's free
count into the lane's ready register. The ``gnt*_ready`` figure ends at the
enable of a clock gate in the grant queue (``u_grant_1.queue[5]``). The
scan ports, the resets and ``slice_id`` meet their budgets and bounds as
well, because the top's sign-off has no failing path in either mode
(counter_clear_signoff_10).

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
     - 6,490
     - 268.3 ps
     - 567.4 ps
     - make_signoff_2
   * - ``clk``, bank copies
     - 8 x 1,813
     - 261.4 ps (``bank[7]``)
     - 564.1 ps (``bank[3]``)
     - make_signoff_2
   * - ``clk``, whole slice
     - 20,994
     - 261.4 ps
     - 567.4 ps
     - make_signoff_2
   * - ``scan_clk``, shift
     - 8 x 485 and 4,563 timed
     - 276.0 ps (``bank[7]``)
     - 584.5 ps (spine)
     - make_signoff_2
   * - ``ring_clk``
     - 112
     - 430.8 to 439.5 ps, midway
     - 692.1 to 711.0 ps, midway
     - release_port_1

The insertion of ``clk`` is held under 595 ps from the pin to every sink.
Its skew across the hierarchy is 46.9 ps at SS and 30.9 ps at FF against
100 ps (make_signoff_2). In shift mode flat timing passes no clock edge
through a clock gate whose test enable is held high, so only the sinks
listed for ``scan_clk`` are timed there. The sign-off times them all. No
early or late arrival is recorded for ``ring_clk``, so its figures are the
arrivals midway between early and late from the clock report of the top's
counter clear stage (``reports/10_eco.clock.rpt``).

The port budgets of section 2.2 count from the mean clock arrival at the
slice's port registers. The sign-off measures it at 510.5 ps at SS and
296.0 ps at FF for ``clk``, at 734.0 ps and 459.2 ps for ``ring_clk``, and
at 526.7 ps and 305.2 ps for ``scan_clk`` in shift mode
(counter_clear_signoff_10). The chip's registers at the far end of each
link must be timed against these arrivals. The ``clk`` port registers lie
within 10.4 ps of the mean, inside the 30 ps that their budgets allow
(counter_clear_signoff_10).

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
skew counts the 112 ring registers with the spine and is 46.8 ps at SS and
31.0 ps at FF. The worst hold between spine and bank is +29.4 ps at FF
(control pins of ``bank[7]``), and the scan input of ``bank[0]`` holds
with +24.3 ps. Insertion is reported but not judged, because its 595 ps
limit is set for ``clk``, and is 584.5 ps late at SS (make_signoff_2).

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

In the signed-off layout the bounds hold with +457.2 ps for ``rst_n`` and
+3,787.2 ps for ``ring_rst_n`` at SS in func mode
(counter_clear_signoff_10). A pin pulse of ``n`` cycles holds the internal
reset for at least ``n - 1`` cycles, and the clock of the domain must run
while its reset is held. The banks enter and leave reset two core cycles
after the spine. The resets may be asserted alone or together, in any
order. The minimum lengths are derived in the Quzhou-PRA specification,
section Resets. A core reset must last until the ring side has seen the
core in reset and its lowered request has reached the core, which takes at
most 26.4 ns.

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
values 0 to 15. The strap is bounded only by one ring period from the pin,
which it meets with +3,312.0 ps at SS (counter_clear_signoff_10), and has
no hold check, so it must not change while the slice runs.

The ring budgets are 2,500 / 0 ps at the inputs and at the outputs, and
together they split one ring period between two neighbouring slices. The
wire between the slices and the skew of ``ring_clk`` between them are paid
from the ring ports' margins of section 2.3.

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
(``power.sources`` in ``signoff/pra_top_counter_clear.toml``, the same as
in ``signoff/pra_top.toml``). Bumps lie on a 50 um grid, at
x = 29 + 50i um (i = 0 to 19) and y = 34 + 50j um (j = 0 to 2). A bump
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
     - counter_clear_signoff_10
   * - Drop at the top, ``VSS``
     - 1.66 % (11.6 mV) in the spine
     - 2 %
     - counter_clear_signoff_10
   * - Drop in a bank, ``VDD``
     - 0.19 % (1.3 mV) at SRAM 2
     - 1 %
     - bank_signoff_11
   * - Drop in a bank, ``VSS``
     - 0.21 % (1.46 mV)
     - 1 %
     - bank_signoff_11
   * - Power of a bank
     - 39.0 mW, 35.1 mW of it in the four SRAMs
     -
     - bank_signoff_11
   * - Power of the slice
     - 337.1 mW, 312.2 mW of it in the eight banks
     -
     - counter_clear_signoff_10

The drops of the two levels add, to at most 1.87 % against 3 % per rail.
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
(bank_signoff_11).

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
(bank_signoff_11, make_signoff_2). The port registers lie within 10.3 ps of
the mean arrival (bank_signoff_11).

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
flat timing times all eight copies with both levels' parasitics. Each
figure is the worst over the group's pins, read from the slack that the
sign-off reports at every port and endpoint and from the boundary tables of
flat timing.

.. list-table::
   :header-rows: 1
   :widths: 22 7 25 23 23

   * - Group
     - Pins
     - One copy against the budgets (bank_signoff_11)
     - Top, Liberty views (counter_clear_signoff_10)
     - Worst of eight copies, flat (make_signoff_2)
   * - Probes, ``rst``, ``clear_start`` (north inputs)
     - 60
     - setup +137.7 ps at SS (``probe_tag_1[0]``), hold +15.1 ps at SS
       (``probe_bucket_0[9]``)
     - setup +176.9 ps at SS (probes, ``bank[0]``), hold +28.0 ps at FF
       (``rst``, ``bank[7]``)
     - setup +172.7 ps at SS (probes, ``bank[0]``), hold +29.4 ps at FF
       (``rst``, ``bank[7]``)
   * - Commits (south inputs)
     - 16
     - setup +149.7 ps at SS (``commit_tag_0[0]``), hold +20.5 ps at FF
       (``commit_op_1``)
     - setup +152.8 ps at SS (``bank[0]``), hold +30.7 ps at FF (``bank[7]``)
     - setup +151.7 ps at SS (``bank[0]``), hold +32.3 ps at FF (``bank[7]``)
   * - Results and flags (south outputs)
     - 21
     - setup +103.7 ps at SS (``clear_busy``), hold +51.7 ps at FF
       (``result_free_slot_0[1]``)
     - setup +129.3 ps at SS (``clear_busy``, ``bank[4]``), hold +39.0 ps at
       FF (results, ``bank[7]``)
     - setup +139.7 ps at SS (``clear_busy``, ``bank[4]``), hold +35.5 ps at
       FF (``idle``, ``bank[7]``)
   * - Scan inputs (west)
     - 6
     - setup +262.9 ps at SS (``scan_in[3]``), hold +20.4 ps at SS
       (``scan_in[1]``)
     - setup +125.9 ps at SS (``bank[4]``), hold +22.6 ps at FF in shift
       (``scan_in[2]`` of ``bank[0]``)
     - setup +141.2 ps at SS (``bank[4]``), hold +24.4 ps at FF (``bank[0]``)
   * - Scan outputs (east)
     - 4
     - setup +142.8 ps at SS (``scan_out[3]``), hold +44.8 ps at FF
       (``scan_out[1]``)
     - setup +125.9 ps at SS (``bank[3]``), hold +27.2 ps at FF (``bank[6]``)
     - setup +141.2 ps at SS (``bank[3]``), hold +27.3 ps at FF (``bank[6]``)

Every group meets timing in every copy, in both modes. The flat figures are
the worst over the eight copies of the functional mode, where each group's
worst lies, and are listed copy by copy with their start and end registers
in the per-instance clock table (Quzhou-PRA specification, section Clock
tree). Setup falls with a copy's distance from the spine, while hold at FF
is lowest in ``bank[7]`` and ``bank[6]``, the near copies of the east side,
whose clock comes late from the trunk over a short wire. Paths through the
SRAMs rest on their typical-only view and are estimates.

Scan and test
=============

Chains
------

Every flop is on one of six chains, all of which start and end at the west
pins. The chains are listed in the following table, from the stitch
check of the final layouts (make_signoff_2).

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
     - 6,490
     - ``clk``
   * - 5
     - ``scan_in[5]``, ``scan_out[5]``
     - flops of the ring domain
     - 112
     - ``ring_clk``

The chains hold 21,074 flops in all. A bank's four chains hold 453, 453,
453 and 450 flops. At 100 MHz the longest chain, chain 4, takes 64.9 us to
load. Every chain was flushed through the routed top with the routed bank
in each copy, without a mismatch (make_signoff_2).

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
the core tree at SS, so that the core and ring chains share ``scan_clk``.
Clock tree synthesis brought the ring flops to 550.3 ps and the core flops
to 549.9 ps there (``build/pra_top/logs/6_cts.log``, release_port_1). Hold
in shift mode is met with +13.6 ps at FF in flat timing (make_signoff_2).
A capture cycle, with ``scan_en`` low while ``test_mode`` is high, is timed
as its own mode in flat timing and on the bank alone (section Capture), but
not simulated.

Capture
-------

In a capture cycle ``test_mode`` stays at 1 and ``scan_en`` is low, so both
clock muxes pass ``scan_clk`` and every one of the 21,106 registers loads
its functional input on it: 20,994 in the core domain (the spine, the eight
bank copies and their SRAMs) and 112 in the ring domain (make_signoff_2).
The core and ring domains therefore pulse together on one clock, and the
crossings between them (the first stages of the synchronisers and the
registers that load held request and answer data) are timed as
single-cycle paths, with no exception. The clock gates follow their
functional enable, so each bank's ``clk`` pin carries ``scan_clk`` through
the top's trunk as in func mode. The ports take the shift budgets of
section 2.2 against the mean ``scan_clk`` arrival, and the resets and
``slice_id`` keep their shift bounds. The constraints are
``constraints/test/pra_top_capture.sdc`` and
``constraints/test/pra_bank_capture.sdc``.

Capture is timed at 10,000 ps, flat with both levels' parasitics and on
the bank alone (make_signoff_2). The worst slack of each group of paths is
given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Paths
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
   * - Whole slice, flat
     - +5,073.1 ps
     - +38.3 ps
     - +5,512.4 ps
     - +12.9 ps
   * - Core to ring crossings
     - +9,570.3 ps
     - +139.5 ps
     - +9,784.2 ps
     - +44.8 ps
   * - Ring to core crossings
     - +9,109.0 ps
     - +63.6 ps
     - +9,538.0 ps
     - +32.8 ps
   * - ``scan_in`` to registers
     - +5,594.4 ps
     - +84.3 ps
     - +5,781.1 ps
     - +22.2 ps
   * - Registers to ``scan_out``
     - +5,243.1 ps
     - +193.0 ps
     - +5,599.2 ps
     - +93.2 ps
   * - Bank alone
     - +9,006.3 ps
     - +15.7 ps
     - +9,191.1 ps
     - +13.6 ps

The ring tree is balanced against the core tree for shift, and in capture
the means of the two domains lie 13.6 ps apart at SS (518.9 ps for the core
and 532.5 ps for the ring) and 12.4 ps at FF (305.8 and 318.2 ps). Each
crossing must still cover the early and late derates of two trees that
share only the first stages of the ``scan_clk`` tree. On the worst
core-to-ring hold path at FF they open a gap of 59.3 ps (279.7 ps at the
launch against 339.0 ps at the capture). The layout repairs hold on the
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

Capture is not simulated. The slice's sign-off configurations list the
func and shift modes only, so its capture figures come from the project's
flat timing. The sign-off command times every mode that a configuration
lists, and the configurations of the 1,000 MHz grade and of the six-bank
derivative list capture as a third mode.

Capture at the chip
-------------------

In a capture cycle the clock muxes pass ``scan_clk`` to both trees, as in
shift mode, so the slice's ports have the arcs of shift mode. Chip timing of
capture must read the shift views (``pra_top_shift_SS.lib``, ``_TT`` and
``_FF``), not the functional ones, whose arcs hang on ``clk`` and
``ring_clk``. No capture view is written. The hand-off check times both
levels in capture against the shift views with a tolerance of 10 ps, and
the Test modes part of section Hand-off views gives the reason. Every
shift view of the top agrees with the top's own capture timing within
1.15 ps (handoff_12). No view has an arc on ``scan_en``, which both modes
hold constant. Its window at the slice's pin, with the top's input driver,
is from 370.3 ps after a rising edge of ``scan_clk`` to 897.3 ps before the
next at SS, and from 243.4 ps to 548.0 ps at FF (``make
handoff-scan-enable``, handoff_12).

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
       the bank, 363,226 at the top).
     - bank_signoff_11, counter_clear_signoff_10
   * - Antennas
     - Not judged, because the ASAP7 kit has no antenna rules.
     - bank_signoff_11, counter_clear_signoff_10
   * - LVS
     - The kit has no LVS deck. The metal and vias of the GDS were traced
       to the cell pins, and no device was extracted. The SRAMs are black
       boxes taken as their LEF pins, and at the top the banks were traced
       to their pins only.
     - bank_signoff_11, counter_clear_signoff_10
   * - SRAM timing
     - The SRAM model has a typical view only. The bank's constraints and,
       for every bank copy, the flat timing's SRAM constraints derate its
       delays and checks by 10 % at every corner, and every path through an
       SRAM is an estimate.
     - bank_signoff_11, make_signoff_2
   * - SRAM power and drop
     - Rest on the abstract model with 6 mW per SRAM added, and are
       estimates.
     - bank_signoff_11, counter_clear_signoff_10
   * - Power activity
     - Taken from a simulation without cell delays, so glitch power is left
       out.
     - bank_signoff_11, counter_clear_signoff_10
   * - Parasitics
     - One set of RC rules serves the slow and the fast corner.
     - bank_signoff_11, counter_clear_signoff_10
   * - Equivalence
     - Compared with ``scan_en`` at 0 only, and ``scan_out`` is not
       compared. Against the RTL, one compare point of the bank (the write
       buffer's ``almost_full``) and 201 of the top's 20,611 (among them the
       hash's block offsets) rest on 64 random runs of 20,000 cycles instead
       of a proof.
     - bank_signoff_11, counter_clear_signoff_10
   * - Crossings
     - Searched in func mode only. ``slice_id`` is listed as a static strap
       and not verified.
     - counter_clear_signoff_10
   * - Banks at the top
     - The top's sign-off times the banks through their Liberty views. Flat
       timing covers the paths through them.
     - counter_clear_signoff_10, make_signoff_2
   * - Shift timing, flat
     - Gated flops get no shift clock in flat timing, so 485 of a bank's
       1,813 sinks and 4,563 of the spine's 6,490 are timed there. The
       sign-off times them all.
     - make_signoff_2
   * - Scan capture
     - Timed by the project's flat timing and on the bank alone at SS and
       FF, since the slice's sign-off configurations list the func and
       shift modes only. Capture is not simulated, because the scan flush
       only shifts, on netlists without cell delays.
     - make_signoff_2

The 1,000 MHz grade
===================

The grade runs the core clock at 1,000 MHz (1,000.0 ps) with the slice's
function, counter clear included. Its bank (``pra_bank_1000``) and top
(``pra_top_1000``) are the slice's routed bank and top with faster
thresholds on 21 and 41 cells of the same footprints. No cell is added,
removed or moved and no net is rerouted, so the outline, pins, pin order,
bump map, power grid, clock tree and the place of every cell are the
slice's, and either grade fits the same slot (pra_bank_1000_signoff_6,
pra_top_1000_signoff_7). Both levels pass their whole sign-off, which
times capture as a third mode. What the grade changes for the chip is
given in the following table. Everything that the table does not list is
as for the slice.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Item
     - Slice, 937.5 MHz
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
   * - Setup at SS, bank's sign-off
     - +73.0 ps
     - +24.5 ps
     - bank_signoff_11, pra_bank_1000_signoff_6
   * - Setup at SS, top's sign-off
     - +29.1 ps
     - +10.8 ps
     - counter_clear_signoff_10, pra_top_1000_signoff_7
   * - Setup at SS, flat
     - +39.3 ps
     - +21.0 ps
     - make_signoff_2
   * - Hold at FF, flat (func, capture)
     - +12.9, +12.9 ps
     - +12.9, +12.9 ps
     - make_signoff_2
   * - Insertion, skew across the hierarchy
     - 567.4 ps, 46.9 / 30.9 ps
     - 567.4 ps, 46.9 / 30.9 ps
     - make_signoff_2
   * - SLVT share, bank and top
     - 9.8 %, 8.2 %
     - 9.9 %, 8.3 %
     - make_signoff_2
   * - Power of a bank, of the slice (estimates)
     - 39.0, 337.1 mW
     - 40.0, 346.3 mW
     - bank_signoff_11, counter_clear_signoff_10, pra_bank_1000_signoff_6,
       pra_top_1000_signoff_7
   * - Static drop, bank and top (estimates)
     - 0.21 %, 1.66 %
     - 0.22 %, 1.74 %
     - bank_signoff_11, counter_clear_signoff_10, pra_bank_1000_signoff_6,
       pra_top_1000_signoff_7

The clock table of the grade is the same per instance as the slice's,
because no clock tree cell or wire differs. At SS its worst spine-to-bank
setup path keeps +85.1 ps, into the commit pins of ``bank[0]``, 66.6 ps
less than on the slice, and its worst bank-to-spine path +100.2 ps, from
the result pins of ``bank[4]`` (make_signoff_2). The grade's bank views
carry its own timing. The bank's SS view gives a minimum period of
983.7 ps, where the slice's gives 1,005.2 ps, so a top at 1,000 MHz must
take the grade's bank views (grade_eco_1). Power and drop come from the
workload run at the grade's period and rest on the SRAM's abstract model.
The grade's views pass every hand-off check with the slice's Liberty
differences, and its ``scan_en`` window at the pin is the slice's
(handoff_12).

Six-bank derivative
===================

``pra_top_6bank`` is a smaller slice for a chip of its own. It has the
slice's function at 937.5 MHz, counter clear included, with six copies of
``pra_bank`` in place of eight, so it holds 24 SRAMs, keeps up to 49,152
claims and offers six candidate ports to an allocation. The banks are the
slice's partition as signed off, used through the same abstract, Liberty
views, netlist and GDS. Only the top is synthesized and laid out, from the
slice's RTL with ``NUM_BANKS`` = 6 and a release port split of its own
(Quzhou-PRA specification, section Six-bank derivative). The port names,
clocks, resets, register ring, modes and port budgets are those of the
slice, and everything that this section does not give is as for the slice.

The figures below come from the derivative's final layout stage (``9_eco``
in ``build/pra_top_6bank``, built in release_port_1) and its stage reports,
unless they name a run. Its whole sign-off run on the development build
(six_bank_signoff_3, ``signoff/pra_top_6bank.toml``) ended in SIGNOFF
PASS, and flat timing with the six banks takes that run's parasitics
(make_signoff_2).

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
     - 32,991, besides 9,481 taps and the fill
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
The sign-off command's static drop on the routed top, at the workload's
power with these bumps, is 1.79 % on ``VDD`` and 1.57 % on ``VSS`` against
2 % (six_bank_signoff_3). It rests on the SRAM's abstract model at 6 mW per
SRAM and is an estimate.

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
SRAMs derated by 10 %, meets every limit. Its worst figures by mode are
given in the following table.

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

The chains hold 16,592 flops in all, and every chain was flushed without
a mismatch (make_signoff_2). At 100 MHz the longest chain, chain 4, takes
56.3 us to load. Capture is constrained as on the slice
(``constraints/test/pra_top_capture.sdc``), and the derivative's sign-off
configuration times it as a third mode. The window of ``scan_en`` at the
derivative's pin, with the top's input driver, is from 347.1 ps after a
rising edge of ``scan_clk`` to 946.0 ps before the next at SS, and from
187.1 ps to 554.5 ps at FF (six_bank_handoff_4).

Hand-off
--------

``make SIX_BANK=1 handoff`` writes the derivative's views into
``build/handoff/six_bank/``. They are the 28 files of section 13.1, with
``pra_top_6bank`` in place of ``pra_top`` in the top's folder and its file
names. The ``pra_bank`` folder holds the files of the slice's hand-off
(``build/handoff/pra_bank``) byte for byte, and the check fails unless each
of them has the SHA-256 that the slice's manifest of the same release gives
it. The top's views come from the final layout stage and from the
parasitics of the derivative's whole sign-off run
(``build/signoff/pra_top_6bank``), and its SDC views from the slice's
constraints. The manifest is written only once ``runs/runs.csv`` names a
whole sign-off run of ``pra_top_6bank`` that ended in PASS and whose build
files have not changed since.

Every view check of the derivative passes (six_bank_handoff_4): both
abstracts against their DEFs, both GDS files, the three netlist checks
(136,677 leaf cells with the banks as netlists) and 18 Liberty comparisons,
the top's within 1.31 ps of its own timing in func and 1.06 ps in shift and
capture. ``make SIX_BANK=1 handoff-bad`` fails on each bad input.

Hand-off views
==============

The views handed to the chip team are listed below. They are written by
``make handoff`` from the bank's final stage and the counter clear top
(``10_eco`` in ``build/counter_clear/pra_top``), with the parasitics of the
sign-off runs that the manifest names. The manifest's first line names the
release, and its last column the run that covers each file. The figures
below come from handoff_12. The 1,000 MHz grade's views are written in the
same way by ``make GRADE=1000 handoff`` into ``build/handoff/grade_1000/``,
with the grade's period in every Liberty and SDC view.

.. include:: integration_views.rst
