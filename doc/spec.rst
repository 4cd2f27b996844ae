=========================
Quzhou-PRA specification
=========================

.. sectnum::
   :suffix: .

Design
======

Quzhou-PRA is the port-reuse allocator slice of a carrier-grade NAT chip,
built in ASAP7 for a core clock of 937.5 MHz. The chip carries 16 slices, and
each slice owns one sixteenth of the public address pool. A slice takes
allocate and release requests from the flow classifier on two 128-bit lanes,
records each claimed (public address, public port, destination) tuple in
hashed buckets held in SRAM, and returns one 64-bit grant per request to the
session table engine.

The design has two levels. The top, ``pra_top``, holds the shared logic in a
central spine. The partition ``pra_bank`` is hardened once and placed as eight
identical instances, ``u_bank_0`` to ``u_bank_7``, four on each side of the
spine. Each bank holds four ``fakeram_256x128`` macros, so the slice holds 32
SRAMs and tracks 65,536 claims. The ports, formats and behaviour seen at the
ports are given in the Quzhou-PRA interface specification. This document gives
the function, pipeline, clocking, floorplan and budgets behind them.

The planned sizes are listed in the following table. Section 7 compares them
with the first synthesis.

.. list-table::
   :header-rows: 1
   :widths: 20 14 20 46

   * - Level
     - Instances
     - Own cells
     - Macros
   * - ``pra_bank``
     - 8
     - 20,000
     - 4 x ``fakeram_256x128``
   * - ``pra_top``
     - 1
     - 16,000
     - 8 x ``pra_bank``
   * - Slice
     -
     - 176,000
     - 32 SRAMs

The specification's limits are listed in the following table. They are held in
the locked sign-off limits of each level.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Target
     - Limit
   * - Core clock
     - 937.5 MHz (1,066.67 ps), setup and hold at SS (0.63 V, 100 C) with 5%
       OCV, hold also at FF
   * - Uncertainty on ``clk``
     - 32 ps setup, 10 ps hold
   * - Ring and scan clocks
     - 200 MHz and 100 MHz, asynchronous to the core clock
   * - Request and grant budgets
     - input delay 480 ps, output delay 430 ps
   * - Ring budgets
     - input and output delay 2.5 ns
   * - Partition utilization
     - 54%
   * - Channels between partitions
     - at most 12 um
   * - SLVT cells
     - at most 35% of cells
   * - Clock insertion
     - at most 595 ps from ``clk`` to every flop and SRAM clock pin
   * - Clock skew
     - at most 100 ps across the hierarchy
   * - Hold buffers
     - under 8% of cell area
   * - Static IR drop
     - at most 3% per rail, 1% in a bank and 2% at the top
   * - Latency
     - at most 10 cycles from request transfer to grant transfer
   * - Throughput
     - 1.5 allocations per cycle at 60% bank occupancy

Function
========

Candidates and banks
--------------------

Every public port belongs to one bank, ``bank(p) = p mod NUM_BANKS``, so all
claims and releases of one port meet in one bank whichever lane made them. The
slice allocates from a port range configured in blocks of 2 x NUM_BANKS ports (16
with eight banks). A port of the range is written
``p = 16 * (PORT_BASE + m) + 8 * q + b``, with block offset ``m``, half ``q``
and bank ``b``.

For an allocation the spine derives one block offset per bank from a keyed hash
of the tuple and the request's seed, which gives one candidate port per bank.
The half is chosen at issue. A spine flop ``t`` toggles in each core cycle,
and in the issue cycle lane 0's candidates take ``q = t`` and lane 1's take
``q = not t``. Bit 0 of a bucket's SRAM select equals ``q``, so the ports of
half 0 live in SRAMs 0 and 2 and those of half 1 in SRAMs 1 and 3 of their
bank. Two allocations issued in one cycle therefore use different SRAMs in
each bank.

For each candidate the spine computes a 10-bit bucket index (2 bits of SRAM
select and 8 bits of row) and a 15-bit fingerprint. Both are keyed GF(2)-linear
hashes of the public address index, the destination address and port, and the
port itself. The protocol is carried to the grant but is not hashed, so all
protocols share one port space toward a destination. The order of the
candidates is rotated by a 3-bit hash of the request so that the banks fill
evenly. A release names its port, so it probes only that port's bank. The
bit-exact definitions are in the Quzhou-PRA interface specification, section 4.

Bank
----

A bucket is one 128-bit SRAM row of eight 16-bit entries. Entry ``s`` occupies
bits ``16s+15`` to ``16s``, with bit 15 as the valid bit and bits 14 to 0 as
the fingerprint. A bank has 1,024 buckets and tracks 8,192 claims. A probe reads
its bucket and reports whether a valid entry carries its fingerprint (claimed,
with the lowest such slot) and whether the bucket has a free slot (with the
lowest free slot). The two lanes' probes of one cycle use different SRAMs, or
one SRAM and the same row, and one read serves a same-row pair.

The bank keeps the bucket and fingerprint of each probe in flight in a tag
table of eight entries per lane, indexed by the probe's 3-bit tag. The tag is a
spine counter that advances in each core cycle, and a commit arrives six
cycles after its probe left the spine, so no entry is reused before its commit
has been looked up. A commit therefore carries only its lane, opcode, tag and
slot. The bank turns it into a record of bucket, slot and entry, where the
entry is the valid bit and the fingerprint for a claim and zero for a free.

Records wait in a write buffer of 24 records until they are written to SRAM. A
record that enters with the bucket and slot of a record already held replaces
it, so the buffer holds at most one record per slot and needs no age order.
Each probe matches its bucket against all buffer records and against the
commit input register in the cycle in which it addresses the SRAM, and the
matching records are laid over the SRAM data in the next cycle. The buffer
drains by read-merge-write into cycles in which an SRAM has no probe, which the
bank knows one cycle ahead from its probe input register. The drain reads the
row of the oldest record for that SRAM, and in a later cycle without a probe it
writes the row back merged with all records of that row, including one in the
commit input register, and removes exactly the records it merged. No other
write reaches a row between the drain's read and its write.

After reset and on each ``clear_start`` pulse the bank writes zero to the same
row of all four SRAMs in each cycle, 256 cycles in all, and empties the write
buffer, the commit input register and the tag table. ``clear_busy`` is high
from reset or from the pulse until the last write.

Spine decision
--------------

The issue stage takes at most one request from the head of each lane in a
cycle. An allocation sends one probe to each bank. A release in range sends
one probe to its port's bank, and a release outside the range is answered not
found without a probe. A request while the slice is disabled, and a request
with a reserved opcode, is answered rejected without a probe. Each request,
probed or not, keeps its place in the pipeline so that grants stay in order.

The spine sends at most one row address to each SRAM in a cycle. Two
allocations cannot collide, because of the halves. When a release and an
allocation candidate of the other lane need different rows of one SRAM, the
release keeps the SRAM and the candidate is dropped and counted. When two
releases collide, lane 0's release issues, lane 1's release issues alone in the
next cycle, and both lanes then go on together, so the lanes stay paired by age
and neither waits without bound. While any bank's registered almost-full flag
is set, neither lane issues.

Results return to the decision stage, which decides lane 0 and then lane 1 in
one cycle. A winner table holds the commits of the last four cycles (bank,
bucket, slot, fingerprint and opcode), and lane 0's commit of the same cycle
counts as the youngest entry for lane 1. An allocation candidate is available
when it was probed, its bucket has a free slot, no valid entry carries its
fingerprint, and no table entry has its bank and bucket. The available
candidate of lowest rank wins and is committed as a claim in the lowest free
slot. For a release, the youngest table entry with the same bank, bucket and
fingerprint overrides the probe result. A claim entry turns the release into a
free of that entry's slot, and a free entry turns it into not found. Without
such an entry, a claimed result is freed at its slot and anything else is not
found. The bucket compares against the table, and against the candidates of
the requests decided one cycle earlier, are made in the cycle before, so that
the decision cycle holds only masks and priority selects.

Ring, configuration and counters
--------------------------------

The register ring node runs on ``ring_clk``. It forwards 9-bit symbols with a
fixed delay of two ring cycles and answers frames addressed to its slice in
place, in the status and read data symbols of the same frame. Configuration
registers and counters sit on ``clk``, and each access crosses by a request and
acknowledge handshake through two-flop synchronizers with held data. The held
read data register is outside the core reset, so a reset during a crossing
cannot change data that is already on its way to the ring.

The hash key and the port range decide where each claim is stored, so they are
written only while the slice is disabled. Enabling the slice runs a sequence
that waits until no request is in the skid registers or the pipeline, the
write buffers and commit registers of all banks are empty and all grants have
transferred, then clears all banks and only then reopens the lanes. A grant is
therefore never delivered after the clear that erases its claim has started.
The register map, the frame format and the sequence at the ports are given in
the Quzhou-PRA interface specification, sections 7 and 8.

Pipeline
========

Stages and latency
------------------

The pipeline is given in the following table, counted in core clock edges from
the edge at which the request transfers.

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - Edge
     - Where
     - Registered at this edge
   * - 0
     - spine
     - request in the lane's skid register
   * - 1
     - spine
     - block offsets, buckets and fingerprints of both halves, rotation
   * - 2
     - spine
     - half chosen, conflicts resolved, probes in the bank bus drivers
   * - 3
     - bank
     - probe in the bank's input register
   * - 4
     - bank
     - SRAM address captured, write-buffer match registered, tag table written
   * - 5
     - bank
     - SRAM data overlaid and compared, result in the bank's output register
   * - 6
     - spine
     - result in the spine's result register
   * - 7
     - spine
     - decision, commit in the commit bus drivers, grant in its output register
   * - 8
     - port and bank
     - grant transfers when ``gnt*_ready`` is high, commit in the bank's commit
       input register

With an idle slice and ``gnt*_ready`` high, a grant transfers at the eighth
edge after its request transferred, because an empty grant queue is bypassed.
The limit is ten cycles. A pair of register stations on the bank buses (one on
the way out, one on the way back) adds two cycles, so the design allows one
such pair at most and is planned without one.

Winner-table depth
------------------

Let D be the number of cycles from the end of a probe's match cycle (edge 4) to
its decision (edge 7), and C the number of cycles from a decision to the edge at
which its commit sits in the bank's commit input register. A decision at edge
``e`` is visible to every probe whose match cycle starts at edge ``e + C`` or
later, and such a probe is decided at edge ``e + C + 1 + D`` or later. The
decisions made at edges ``e + 1`` to ``e + C + D`` did not see it, so the winner
table must hold the commits decided in the last ``W = C + D`` cycles. With D = 3 and
C = 1 the depth is W = 4. Stated from the request side, a commit decided at edge
``e`` is seen by the bank for all requests that transferred at edge ``e - 2``
or later. Each pair of register stations on the result and commit buses adds
one cycle to D and one to C, so W grows by 2 per pair. A station on the probe
bus alone adds latency but does not change W. Requests accepted in the cycle
after a grant therefore always honour it, as the requirements ask.

Write buffer and almost-full
----------------------------

A bank registers ``almost_full`` at edge ``x`` from the state during the cycle
before it. The spine registers the flag at edge ``x + 1``, and its issue stage
holds both lanes from the cycle that follows, so the last probes that did not
see the flag issued at edge ``x + 1``. A probe issued at edge ``i`` commits into
the bank's commit input register at edge ``i + 6``, so commits can still arrive
at edges ``x`` to ``x + 7``. That is 8 edges with up to two commits each, 16
records. The flag must therefore be set when fewer than 16 records would stay
free once the commits already inside the bank have entered the buffer. The bank
sets it when fewer than 18 would stay free, which keeps two records of margin.
With 24 records the flag rises when more than 6 records are held or pending,
which leaves room for normal traffic. At the workload a bank receives
about 0.25 commits per cycle (two requests per cycle spread over eight banks),
and each SRAM is free of probes in about half of all cycles, so the drain keeps
the buffer well below the flag. The buffer never overflows, and the bank RTL
asserts it.

Intake and grant queues
-----------------------

Each lane has a two-entry skid register in front of the hash stage, because
``req*_ready`` is a register output and one more request can arrive in the cycle
after the lane stops. ``req*_ready`` is high only when the lane will have a free
skid entry and a reserved place in its grant queue in the next cycle, and the
slice is not in reset, not clearing and not draining for an enable. A place is
reserved at the request transfer and freed when its grant transfers, at best
eight cycles later. Because ready is decided a cycle ahead, up to nine places
can be taken when the tenth request is admitted, so each grant queue has at
least 10 places and a lane with ``gnt*_ready`` held high takes one request in
each cycle. ``gnt*_ready`` low never stalls the pipeline. It stops intake once
the places are taken.

Critical cycles
---------------

Cycle 5 in the bank is the tightest path with an SRAM. It holds the SRAM clock
to data delay of 218 ps, the overlay of the matched records, the fingerprint
compare of eight entries and two priority encoders. The write-buffer match is
done in cycle 4 so that cycle 5 holds only a two-input overlay per entry. The
218 ps comes from the SRAM's typical view, the only one available, so all
margins of this cycle are estimates. Cycle 7 in the spine is the one-cycle
loop of winner select, race check and table compare, which the next decision
depends on. Cycles 3 and 6 hold only the wire of up to 450 um between the
spine and the farthest bank, planned at 250 to 300 ps with repeaters.

Clocks, resets and test
=======================

Clocks and modes
----------------

The clocks are listed in the following table. The SDC clock names equal their
port names.

.. list-table::
   :header-rows: 1
   :widths: 14 18 12 56

   * - Clock
     - Period
     - Mode
     - Reaches
   * - ``clk``
     - 1,066.67 ps
     - func
     - spine, all banks, all SRAMs
   * - ``ring_clk``
     - 5,000 ps
     - func
     - ring node
   * - ``scan_clk``
     - 10,000 ps
     - shift
     - all flops and SRAMs through the clock muxes

The modes are ``func`` (``test_mode`` = 0, ``scan_en`` = 0) and ``shift``
(``test_mode`` = 1, ``scan_en`` = 1). A clock mux at the root of the core tree
and one at the root of the ring tree select ``scan_clk`` while ``test_mode`` is
high. A bank therefore sees one clock at its ``clk`` pin, named ``clk`` in its
func constraints and ``scan_clk`` in its shift constraints. The three clocks
are asynchronous to each other, and the core and ring domains meet only in the
ring crossing.

Clock tree
----------

The core clock enters at the middle of the north edge (x = 504 um). The mux and
the root buffer sit in the spine next to the pin. The trunk runs in the north
corridor as a binary tree with branch points at x = 246 and 762 um, then at
x = 122, 370, 638 and 886 um, and ends at the bank ``clk`` pins at the middle of
each bank's north edge. Each bank pin is 444 um of wire from the root, so the
trunk is balanced by construction and needs only small trims. The spine's own
tree hangs off the root and is delayed to the mean arrival at the bank flops.

The insertion and skew budgets are given in the following table. The
insertion limit is 595 ps and the skew limit 100 ps.

.. list-table::
   :header-rows: 1
   :widths: 46 18 36

   * - Share
     - Budget
     - Measured between
   * - Trunk insertion, ``clk`` pin to bank ``clk`` pin
     - about 300 ps
     - port and each bank pin
   * - Bank insertion, bank ``clk`` pin to flops and SRAMs
     - about 250 ps
     - bank pin and its sinks
   * - Margin to the 595 ps limit
     - about 45 ps
     -
   * - Skew between bank instances
     - 40 ps
     - arrivals at the eight bank pins
   * - Skew inside a bank
     - 40 ps
     - SRAM clock pins and flops of one bank
   * - Skew between spine and banks
     - 20 ps
     - spine flops and the banks' sinks

Bank sinks therefore lie within 80 ps of each other, and spine sinks within a
further 20 ps of that range, which keeps every pair of sinks within 100 ps. The
request and grant port registers sit next to their pins and are clocked within
30 ps of the mean arrival, because their budgets count from that arrival. The
per-instance clock table of the hand-off gives insertion, skew and worst hold
slack for the spine and each bank.

Resets
------

Each domain has its own reset, ``rst_n`` for the core and ``ring_rst_n`` for
the ring. A reset is asserted asynchronously at its pin, passed through two
flops on its domain clock and used as a synchronous reset, because the ASAP7
scan flops have no asynchronous reset. The first flop can miss the edge at which
the pin falls, and the release can be seen at the first edge after the pin
rises, so a pin pulse of ``n`` cycles holds the internal reset for at least
``n - 1`` cycles. The spine sends each bank a registered reset, which the bank
registers again at its pin, so a bank enters and leaves reset two cycles after
the spine.

The minimum lengths are derived in the following table (T_core = 1.0667 ns,
T_ring = 5.0 ns).

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Reset
     - Need
     - Length
   * - ``rst_n``
     - All core flops, the spine's copies of ``clear_busy`` and the bank
       resets see at least one active edge (one cycle). The ring side must see
       the core's in-reset flag, a registered copy of the internal reset, so
       that a pending ring access ends with status 0x04. Its two-flop
       synchronizer catches a level with certainty when the level lasts 3 ring
       cycles (15 ns).
     - ``(n - 1) x 1.0667 ns >= 15 ns`` gives n = 16 core cycles
       (17.1 ns at the pin, at least 16.0 ns inside).
   * - ``ring_rst_n``
     - The first active edge forces the ring request low and the ring output
       idle. The core sees the request fall and drops its acknowledge within 4
       core cycles (4.3 ns), inside the next ring cycle. The acknowledge must
       then stay low for a full ring cycle before the ring's acknowledge
       synchronizer leaves reset, so that its first sample cannot resolve high.
       This takes two active edges.
     - n - 1 = 2 gives 3 ring cycles. Four ring cycles (20 ns) are
       specified, which keeps one cycle of margin.

The pipelines, skid registers, grant queues and winner table hold valid bits
with synchronous reset and are emptied by a single active edge, so they add
nothing to these lengths. The SRAMs are not reset. The clear that follows a
core reset erases them while the lanes are held not ready. The spine's copies
of the banks' ``clear_busy`` flags reset to 1, so the lanes stay closed until
all banks have started and finished their clear. What each reset alone does at
the ports is given in the Quzhou-PRA interface specification, section 9.

Scan and clock gating
---------------------

Every flop is on a scan chain. The chains are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Chain
     - Ports
     - Contents
   * - 0 to 3
     - ``scan_in[k]``, ``scan_out[k]``
     - chain k of bank 0, then chain k of bank 1, and so on to bank 7
   * - 4
     - ``scan_in[4]``, ``scan_out[4]``
     - spine flops of the core domain
   * - 5
     - ``scan_in[5]``, ``scan_out[5]``
     - flops of the ring domain

The top RTL wires ``scan_out[c]`` of bank k to ``scan_in[c]`` of bank k + 1.
The bank RTL ties its ``scan_out`` low and the bank flow stitches four chains.
The spine RTL ties ``scan_out[4]`` and ``scan_out[5]`` low and the top flow
stitches the two spine chains. No chain may end on the first stage of a
synchronizer. Register groups with a common load enable are clocked through a
clock gate, the ASAP7 ``ICGx1_ASAP7_75t_R`` behind a wrapper, whose test
enable is driven by ``scan_en`` so that the gates are open during shift. The
chain lengths come from the first scan insertion.

Floorplan
=========

Bank outline
------------

The bank outline follows from the planned standard-cell area, the SRAMs and
the 54% utilization target, as the following table shows. These are first-cut
figures, to be solved again from the first synthesis.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - First cut
   * - Standard cells, 20,000 cells after clock tree and repair
     - 3,000 um2
   * - SRAMs, 4 x 16.72 x 84.00 um
     - 5,617.9 um2
   * - Placed area
     - 8,617.9 um2
   * - Outline at 54% utilization
     - 15,959 um2
   * - Outline
     - 114 x 140 um (15,960 um2, 54.0%)

The side lengths come from the strip. With corridors of 14 um the strip is
``H = h + 28`` high and, with the spine, channels and margins of section 5.2,
``8w + 96`` wide, where ``w`` and ``h`` are the bank's sides. A 6:1 strip then
requires ``w = 0.75h + 9``, and ``w * h = 15,959 um2`` gives h = 140.0 um and
w = 114.0 um. The flow snaps the outline to the placement grid (0.054 by
0.270 um), which moves each side by less than 0.3 um.

The SRAMs stand upright in the middle band of the bank, from y = 28 to 112 um,
in two mirrored pairs. The SRAM pins are all on one long edge on M4, so the
left SRAM of each pair is flipped and both face a logic channel between them.
The north band holds the probe input registers, the tag table and the match
logic. The south band holds the write buffer, the commit input register and
the output registers. The bands across the bank are listed in the following
table, from west to east.

.. list-table::
   :header-rows: 1
   :widths: 44 16 40

   * - Band
     - Width
     - Holds
   * - West edge
     - 5.00 um
     - scan and test inputs, halo
   * - SRAM 0 (flipped, pins east)
     - 16.72 um
     -
   * - Pin channel
     - 14.00 um
     - SRAM 0 and 1 address, write data, overlay and compare
   * - SRAM 1 (pins west)
     - 16.72 um
     -
   * - Centre
     - 9.12 um
     - clock and reset distribution
   * - SRAM 2 (flipped, pins east)
     - 16.72 um
     -
   * - Pin channel
     - 14.00 um
     - SRAM 2 and 3 address, write data, overlay and compare
   * - SRAM 3 (pins west)
     - 16.72 um
     -
   * - East edge
     - 5.00 um
     - scan outputs, halo

The SRAM abstracts block M1 to M4 only, so the bank routes M5 and M6 over them.

Strip
-----

The strip is 1,008 x 168 um (6.0:1, 169,344 um2). The origin is the south-west
corner. The south corridor spans y = 0 to 14 um, the banks y = 14 to 154 um and
the north corridor y = 154 to 168 um. The columns are listed in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Column
     - x from (um)
     - x to (um)
   * - West margin
     - 0
     - 3
   * - ``u_bank_0``
     - 3
     - 117
   * - ``u_bank_1``
     - 127
     - 241
   * - ``u_bank_2``
     - 251
     - 365
   * - ``u_bank_3``
     - 375
     - 489
   * - Spine
     - 489
     - 519
   * - ``u_bank_4``
     - 519
     - 633
   * - ``u_bank_5``
     - 643
     - 757
   * - ``u_bank_6``
     - 767
     - 881
   * - ``u_bank_7``
     - 891
     - 1,005
   * - East margin
     - 1,005
     - 1,008

The channels between neighbouring banks are 10 um wide, within the 12 um limit,
and hold only repeaters, clock buffers and hold buffers. The banks are placed
unflipped, so the scan chains run west to east from bank 0 to bank 7. The spine
is 30 um wide between the banks and widens into both corridors over
x = 474 to 534 um, where the request and grant port registers and the bank bus
drivers sit. The spine offers about 5,900 um2, of which the 16,000 planned top
cells take about 2,400 um2 (41%) at 0.15 um2 per cell. The corridor rows hold
the repeaters.

Pins
----

The top pins are placed as in the following table. All request and grant pins
lie over the widened spine, inside the middle thirds that the requirements ask
for (x = 336 to 672 um), so that request and grant wires stay out of the
corridors.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 46

   * - Pins
     - Edge
     - Layer
     - Place
   * - ``clk``, ``scan_clk``, ``rst_n``
     - north
     - M5
     - at x = 504 um, ``scan_clk`` beside ``clk``
   * - ``req0_*`` (130 pins)
     - north
     - M5
     - x = 478 to 503 um, 4 tracks (0.192 um) apart
   * - ``req1_*`` (130 pins)
     - north
     - M5
     - x = 505 to 530 um, 4 tracks apart
   * - ``gnt0_*`` and ``gnt1_*`` (132 pins)
     - south
     - M5
     - x = 478 to 530 um, lane 0 west of lane 1
   * - ring, ``slice_id``, ``test_mode``, ``scan_en``, ``scan_in``,
       ``scan_out`` (38 pins)
     - west
     - M4
     - y = 1 to 13 um, facing the south corridor

A bank takes its probes, ``clk``, ``rst`` and ``clear_start`` on its north edge
(61 pins on M5, ``clk`` in the middle), gives its results and flags and takes
its commits on its south edge (37 pins on M5), takes ``scan_en``, ``test_mode``
and ``scan_in`` on its west edge and gives ``scan_out`` on its east edge (M4).
Data therefore flows from the requests at the north, through the banks, to the
decision and the grants at the south.

Corridors
---------

M7, the top's only routing layer over the banks, is vertical in ASAP7, so the
bank buses run east and west in the two corridors on M4 and M6. From the
technology LEF, M4 has a pitch of 0.048 um and M6 of 0.064 um, which gives 291
M4 tracks and 218 M6 tracks in 14 um, 509 in all. M2 is left to the corridor's
cells, and M8 and M9 carry power. The count of wires against tracks at the
spine edge, where the buses of four banks meet, is given in the following
table for each corridor.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Signals
     - North, each half
     - South, west half
     - South, east half
   * - Probes, 4 x 58
     - 232
     -
     -
   * - ``rst`` and ``clear_start``, one each per bank
     - 8
     -
     -
   * - Clock trunk, up to three shielded segments
     - 7
     -
     -
   * - Commits, results and flags, 4 x 37
     -
     - 148
     - 148
   * - Ring and ``slice_id``
     -
     - 24
     -
   * - Spine chains 4 and 5, in and out
     -
     - 4
     -
   * - Bank chains 0 to 3 back from bank 7
     -
     - 4
     - 4
   * - ``scan_en`` and ``test_mode``
     -
     - 2
     - 2
   * - Tracks used
     - 247
     - 182
     - 154
   * - Share of 509 tracks
     - 49%
     - 36%
     - 30%

Half the tracks remain for the via stacks of the power grid, pin access of the
corridor repeaters and detours, which sets the corridor width at 14 um. The
trial global route of the top with the bank abstracts reports the overflow of
each corridor.

Power grid
----------

The banks carry M1 and M2 rails, M5 and M6 straps and supply pins on M6. The
top carries power on an M8 and M9 mesh and joins it to the banks' M6 pins
through M7. The static drop limit of 3% of the supply per rail is shared as 1%
inside a bank and 2% at the top, because the drops of the two levels add. At
the typical supply of 0.70 V these are 7 mV and 14 mV. A bank is analysed fed
at its M6 supply pins. The power of each SRAM is taken as 6 mW, an estimate
from the abstract model, which gives 24 mW of SRAM power per bank and 192 mW
per slice. The logic power comes from the activity of the workload run.

The slice is fed from VDD and VSS bumps on a 50 um grid over the strip. A bump
site is at ``x = 29 + 50i`` um (i = 0 to 19) and ``y = 34 + 50j`` um
(j = 0 to 2), and carries VDD where ``i + j`` is even and VSS where it is odd,
which gives 30 bumps of each net. The M9 straps run north and south in pairs,
one pair on each bump column, with the VDD strap centred 3 um west of the column
and the VSS strap 3 um east of it. The feed point of a bump is on its net's
strap of that column at the bump's row, for example VDD at (26, 34) um and VSS
at (32, 84) um for column 0. The M8 straps run east and west and tie the
columns together.

Budgets
=======

Top ports
---------

The budgets of the top ports are given in the following table. Delays count
from the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1
   :widths: 28 14 16 16 26

   * - Ports
     - Clock
     - Max
     - Min
     - Mode
   * - ``req*`` inputs
     - ``clk``
     - 480 ps
     - 0 ps
     - func
   * - ``gnt*`` outputs
     - ``clk``
     - 430 ps
     - 0 ps
     - func
   * - ``ring_in_*`` inputs
     - ``ring_clk``
     - 2,500 ps
     - 0 ps
     - func
   * - ``ring_out_*`` outputs
     - ``ring_clk``
     - 2,500 ps
     - 0 ps
     - func
   * - ``scan_in`` inputs, ``scan_out`` outputs
     - ``scan_clk``
     - 4,000 ps
     - 0 ps
     - shift

Each input is driven by a ``BUFx4_ASAP7_75t_R`` and each output is loaded
with 4 fF. With the port registers at their pins and clocked within 30 ps of the
mean arrival, the request budget leaves about 500 ps at SS between pin and
register, and the grant budget about 600 ps between register and pin.
``rst_n`` and ``ring_rst_n`` are asynchronous and are bounded only into their
synchronizers, ``test_mode`` is set per mode by case analysis, and ``slice_id``
is a static strap. Paths between ``clk`` and ``ring_clk`` exist only into the
first synchronizer stages and from held data. Each is bounded by one period of
the destination clock without clock latency and excluded from hold, with the
reason written beside it. No clock groups and no blanket false paths are used.

Bank ports
----------

One set of bank budgets holds in any placement, because each bank input is
registered next to its pin, each bank output comes from a register next to its
pin, and the spine drives and captures the bank buses from and into registers
with a whole cycle for the wire. The budgets are given in the following table,
counted from the mean arrival of the core clock at the bank's registers.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 48

   * - Ports
     - Max
     - Min
     - Reason
   * - Inputs
     - 700 ps
     - 40 ps
     - the top has 700 ps for its launch and the corridor wire, the bank the
       rest of the cycle (about 335 ps after the 32 ps uncertainty) for its pin
       register
   * - Outputs
     - 700 ps
     - 0 ps
     - the bank has about 335 ps for its output register, the top 700 ps for
       the wire to its capturing register

The 40 ps minimum on the inputs is the earliest change that the top guarantees,
from its launching register and at least one corridor repeater even for the
nearest banks, and the bank closes hold at its pin registers against it. The
outputs carry no hold requirement, because the top closes hold on its own
capturing registers in flat timing. Bank inputs are taken with a transition of
25 ps, that of a corridor repeater driving the pin, and bank outputs are loaded
with 4 fF. The bank's views are written from constraints without a driving
cell, because a driving cell on the clock port would be counted into each arc
of the timing model. In shift mode the bank's ``clk`` pin carries ``scan_clk``
at 10,000 ps.

Bank count
==========

``NUM_BANKS`` is a parameter of ``pra_top`` with a default of 8 and legal values
6 to 8. It is chosen after the first synthesis to bring the slice nearest its
planned 176,000 placed cells and 32 SRAMs, weighing both. Cells alone would
favour fewer banks when banks come out large, while six banks would leave 24
SRAMs and 49,152 claims. The RTL elaborates for 6 and 7, but only 8 is built,
timed and tested. The following table gives the planned figures for each choice
and the columns that the first-synthesis run record fills.

.. list-table::
   :header-rows: 1
   :widths: 12 16 16 12 14 15 15

   * - Banks
     - Planned cells
     - Measured cells
     - SRAMs
     - Claims
     - Planned bank cells
     - Measured bank cells
   * - 6
     - 136,000
     -
     - 24
     - 49,152
     - 20,000
     -
   * - 7
     - 156,000
     -
     - 28
     - 57,344
     - 20,000
     -
   * - 8
     - 176,000
     -
     - 32
     - 65,536
     - 20,000
     -

The planned count is 8. The first-synthesis run record states the count chosen
and the reason, and the outline of section 5.1 is then solved again from the
measured bank area.

RTL structure
=============

The RTL is Verilog-2005, one module per file named after the module. The
modules are listed by level in the following table.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Level
     - Module
     - Function
   * - top
     - ``pra_top``
     - spine datapath, the bank generate loop, scan wiring
   * - top
     - ``pra_intake``
     - request input and skid registers, ready and grant places, one per lane
   * - top
     - ``pra_hash``
     - keyed hashes, block offsets, buckets and fingerprints of both halves
   * - top
     - ``pra_issue``
     - half choice, SRAM conflicts, release holds, probe drivers and tags
   * - top
     - ``pra_delay``
     - request context carried beside the bank round trip
   * - top
     - ``pra_match``
     - bucket compares made one cycle before the decision
   * - top
     - ``pra_pick``
     - first available candidate in rotated rank order
   * - top
     - ``pra_decide``
     - winner select, race check, winner table, commits and statuses
   * - top
     - ``pra_grant``
     - grant queue and grant link output registers, one per lane
   * - top
     - ``pra_status``
     - bank resets, ``clear_start`` and the registered bank flags
   * - top
     - ``pra_config``
     - registers, counters, enable sequence, core half of the ring crossing
   * - top
     - ``pra_ring_node``
     - symbol forwarding, frame decode, ring half of the crossing
   * - top
     - ``pra_clock_mux``
     - clock mux at the core and ring tree roots
   * - top
     - ``pra_reset_sync``
     - two-flop reset synchronizer, one per domain
   * - top
     - ``pra_sync``
     - two-flop synchronizer of the ring crossing
   * - bank
     - ``pra_bank``
     - partition top, pin registers, four SRAMs
   * - bank
     - ``pra_bank_tag_table``
     - bucket and fingerprint of each probe in flight
   * - bank
     - ``pra_bank_probe_match``
     - cycle-4 match against the write buffer and commit input register
   * - bank
     - ``pra_bank_result``
     - cycle-5 overlay, compare, lowest claimed and free slot
   * - bank
     - ``pra_bank_write_buffer``
     - 24 records, almost-full and idle flags
   * - bank
     - ``pra_bank_drain``
     - read-merge-write, one per SRAM
   * - bank
     - ``pra_bank_clear``
     - 256-row clear after reset and on ``clear_start``
   * - bank
     - ``pra_sram``
     - wrapper of one ``fakeram_256x128``
   * - bank
     - ``pra_clock_gate``
     - wrapper of one ``ICGx1_ASAP7_75t_R``

SRAMs, clock gates, clock muxes and synchronizers sit behind these wrappers and
nowhere else. The hash masks are made by a constant function, so the RTL holds
no table of constants.

Verification and sign-off
=========================

Reference model
---------------

The reference model ``model/pra_ref_pkg.sv`` is a SystemVerilog package used by
the testbench. It reproduces the mask generator, the hashes, the candidates and
the rotation bit-exactly, and keeps the claims keyed by bank, bucket and
fingerprint, so that fingerprint aliases behave as in the design. It applies
requests in decision order and checks the rules of the Quzhou-PRA interface
specification, sections 5 and 6, where the outcome is fixed, and the stated
bounds where the order is free.

Testbench runs
--------------

The self-checking top-level testbench ``tb/pra_top_tb.sv`` is written from this
specification and the interface specification by someone other than the RTL's
author. Each run keeps a scoreboard of one grant per request tag, in
order per lane. The runs, selected by ``+test=``, are listed in the following
table, whose last column names rows of the Quzhou-PRA design review. All runs
together take less than 40 seconds.

.. list-table::
   :header-rows: 1
   :widths: 16 60 24

   * - Run
     - Content
     - Covers
   * - directed
     - single requests on an idle slice with each status, latency of 8 edges,
       reserved opcodes, releases out of range, TCP and UDP on one tuple
     - DR-5, DR-11
   * - races
     - same-tuple pairs 0 to 8 cycles apart on both lanes, double releases 0
       to W + 1 cycles apart, release pairs colliding in each cycle, tuples
       chosen to fill one bank's write buffer
     - DR-1, DR-2, DR-4, DR-6
   * - empty_banks
     - both lanes allocate in each cycle into empty banks
     - DR-14
   * - random
     - random mix with back-pressure on the grant links (seeds 1 and 2)
     -
   * - ring
     - all registers and statuses, locked writes, key write in mid-traffic,
       enable with grants queued, back-to-back frames
     - DR-3, DR-15, DR-16
   * - resets
     - each reset alone and both, at the minimum lengths, in mid-traffic, in
       each cycle of a ring crossing, and an access in the first cycle after
       each reset
     - DR-7, DR-8
   * - workload
     - preload to 60% occupancy through the lanes, then sustained allocation
       that prints ``FIGURE allocs_per_cycle`` (at least 1.5), and the activity
       for power
     -

Models
------

Two Murphi models check the claim protocol before its RTL, at the smallest size
at which requests collide. ``model/protocol.m`` models the messages between two
lanes, one bank and one bucket (probes, results, commits and grants), treats a
message that a state does not expect as an error, and checks ownership (no port
granted twice), data (the bucket equals the committed claims), order and
deadlock. ``model/pipeline.m`` models the bank pipeline cycle by cycle with the
tag table, the commit input register, the write buffer, the drain and the
winner table, with only the stalls and bypasses stated here. ``make model`` runs
both outside CI. Each counterexample becomes a test, and what a model leaves
out is recorded with it.

Sign-off and own scripts
------------------------

Sign-off is the installed ``signoff`` command, configured in ``signoff/`` for
``pra_bank`` and ``pra_top``, and ``make signoff`` rebuilds both levels from a
clean checkout and runs it. The project's own scripts cover what the command
does not measure, as listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Script
     - Checks
   * - Scan shift simulation
     - a pattern shifted through each chain in shift mode
   * - Four-state reset simulation
     - no control output unknown after each reset
   * - Flat timing
     - both levels together at SS and FF with parasitics, and the
       per-instance clock table (insertion, skew, worst hold slack)
   * - Floorplan check
     - utilization, channel widths, keep-outs, pin sides, macro orientation,
       chains and routing layers on the placed design
   * - Cell mix
     - SLVT share (35% at most) and hold-buffer area (under 8%)
   * - Trial global route of the top
     - overflow per corridor with the bank abstracts

Known properties and limits
===========================

The fingerprint is 15 bits, so two tuples with the same bank, bucket and
fingerprint cannot be told apart. A release of an unclaimed tuple whose bucket
and fingerprint equal those of a live claim frees that claim and returns
released. An allocation candidate that aliases a live claim reads as claimed
and is skipped. For a release of an unclaimed tuple the chance of an alias is
at most 8 in 32,768 (eight valid entries in the bucket). The session engine
releases only ports it was granted, so the first case needs an error on its
side.

The half that a request's candidates take depends on the cycle in which it
issues, which stalls can move. Grants are therefore not a function of the
request stream alone. A testbench can check that a granted port is one of the
16 ports formed by the request's eight block offsets with either half.

An allocation candidate is skipped when its bucket has a commit in the last
four cycles, when its bucket is full, and when a release of the other lane
takes its SRAM. An allocation can therefore be refused while some of its
ports are free. None of these grants a claimed port.

A core reset and each enable erase all claims. The session engine must treat
all grants received before them as void. The counters can lag their events by
a few cycles and wrap at 2^32. The SRAM timing and power rest on the abstract
model's typical view and are estimates.
