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
identical instances, ``bank[k].u_bank`` (k = 0 to 7), four on each side of the
spine. Each bank holds four ``fakeram_256x128`` macros, so the slice holds 32
SRAMs and tracks 65,536 claims. The ports, formats and behaviour seen at the
ports are given in the Quzhou-PRA interface specification. This document gives
the function, pipeline, clocking, floorplan and budgets behind them.

The sizes are listed in the following table. The bank figures come from its
first synthesis and placement (bank_synth_1, bank_place_1) and the top figures
from the first top synthesis (top_place_1). Section 7 derives the bank count
from them.

.. list-table::
   :header-rows: 1
   :widths: 16 10 18 18 38

   * - Level
     - Instances
     - First plan
     - Measured
     - Macros
   * - ``pra_bank``
     - 8
     - 20,000 cells
     - 15,141 cells
     - 4 x ``fakeram_256x128``
   * - ``pra_top``
     - 1
     - 16,000 cells
     - 23,829 cells
     - 8 x ``pra_bank``
   * - Slice
     -
     - 176,000 cells
     - about 145,000 cells
     - 32 SRAMs

The bank's 15,141 cells are its logic after placement and repair, without taps
(bank_place_1). The top's 23,829 cells are its synthesized netlist, with the
configuration unit and the ring node (top_place_1). The spine came out about
half again as large as planned, mostly in the hash trees and in the request
context carried beside the bank round trip. The slice row is the sum
8 x 15,141 + 23,829, which is the planned size of the slice from here on:
about 145,000 cells and 32 SRAMs before clock tree synthesis and hold repair.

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
All candidates of one allocation take the same half, chosen at issue. Bit 0 of
a bucket's SRAM select equals ``q``, so the ports of half 0 live in SRAMs 0 and
2 and those of half 1 in SRAMs 1 and 3 of their bank. An allocation takes the
half opposite to the probe that the other lane issues in the same cycle, which
is the half of a release's port or, for lane 1, the half of lane 0's
allocation. When the other lane issues no probe, the allocation takes a hash
bit of its own request. An allocation therefore never shares an SRAM with the
other lane's probe, and both halves fill evenly whatever the timing of the two
lanes. The only SRAM conflict left is between two releases. An allocation
and a release of one tuple on the two lanes in one cycle never share a row,
because the allocation takes the half opposite to the released port.

For each candidate the spine computes a 10-bit bucket index (2 bits of SRAM
select and 8 bits of row) and a 15-bit fingerprint. Both are GF(2)-linear
hashes of the port and of the keyed tuple, which is the public address index
with the destination address and port, XORed with the 64-bit key and passed
through one non-linear chi layer. The chi layer makes the pairs of tuples that
collide depend on the key. The protocol is carried to the grant but is not hashed, so all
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
table of eight entries per lane, indexed by the probe's 3-bit tag. The tag is the
spine's issue cycle count modulo 8, the same for both lanes, and a commit
arrives six cycles after its probe left the spine, so no entry is reused
before its commit has been looked up. Every probe writes its entry before a
commit reads it, so the table is never cleared. At least five tags are
needed. With four, a probe's write would land on the edge at which the commit
of the probe four cycles older reads the same entry. The eight tags leave three
spare, and each register station between the tag table write and the commit
lookup would take one. A commit therefore carries only its lane, opcode, tag
and slot. The bank turns it into a record of bucket, slot and entry, where the
entry is the valid bit and the fingerprint for a claim and zero for a free.

A commit spends one cycle in the commit input register, where the tag table is
read, and one in a staging register before it enters a write buffer of 32
records. A record that enters with the bucket and slot of a record already
held replaces it, so the buffer holds at most one record per slot and needs no
age order. When both lanes commit in one cycle, lane 0's record enters first
and lane 1's second, so lane 1's would remain if both named one slot. Each
probe matches its bucket against all buffer records, the commit input
register and the staging register in the cycle in which it addresses the
SRAM, and the matching records are laid over the SRAM data in the next cycle.
The result is formed from the row read at edge 4 and the match registered at
the same edge, and the buffer is not read again in cycle 5.

Each SRAM has its own drain, which writes one record per read-merge-write. A
probe always takes the SRAM before the drain, and the drain's read and its
write each need a cycle without a probe of that SRAM. In a cycle in which the
SRAM has no probe, which the bank knows one cycle ahead from its probe input
register, the drain reads the row of the record for that SRAM in the lowest
buffer position. In the next cycle, if the SRAM again has no probe, it writes
the row back with that record's entry in its slot and removes the record. The
entry is taken at the write, so a replacement that arrived after the read is
the one written. The record leaves the buffer at the edge that ends the write,
and until then every probe of its row matches it. If a probe takes the SRAM in
the cycle after the read, the write is dropped and the record is picked again
later.

After reset and on each ``clear_start`` pulse the bank writes zero to the same
row of all four SRAMs in each cycle, rows 0 to 255, and empties the write
buffer, the commit input register and the staging register. ``clear_busy``
rises at the edge after the bank samples ``clear_start``, the rows are written
at the next 256 edges, and ``clear_busy`` falls at the last of them, the
257th edge after the sample. After reset ``clear_busy`` is high while ``rst``
is high and falls at the 256th edge after ``rst`` is released.

Spine decision
--------------

The issue stage takes at most one request from the head of each lane in a
cycle. An allocation sends one probe to each bank. A release in range sends
one probe to its port's bank, and a release outside the range is answered not
found without a probe. ``ENABLE`` is sampled at issue. A request issued while
the slice is disabled, and a request with a reserved opcode, is answered
rejected without a probe. Each request, probed or not, keeps its place in the
pipeline so that grants stay in order.

The spine sends at most one row address to each SRAM in a cycle. Because of
the half rule, only two releases can need one SRAM. When they need different
rows of it, lane 0's release issues, lane 1's release issues alone in the next
cycle while lane 0 waits, and both lanes then go on together. The lanes stay
paired by age, neither waits without bound, and the hold is counted in
``HOLDS``. While any bank's registered almost-full flag is set, neither lane
issues. A stop that falls in the cycle of a hold delays it, and lane 1's
release still issues alone first when the stop ends.

Results return to the decision stage, which decides both lanes in one cycle. A
winner table holds the commits of the last four cycles (bank, bucket, slot,
fingerprint and opcode). An allocation candidate is available when it was
probed, its bucket has a free slot, no valid entry carries its fingerprint, and
no table entry, claim or free, has its bank and bucket. The available candidate
of lowest rank wins and is committed as a claim in the lowest free slot. For a
release, the youngest table entry with the same bank, bucket and fingerprint
overrides the probe result. Entries are ordered by decision cycle, with lane
1's entry the younger of one cycle, and for lane 1 the decision of lane 0 in
the same cycle is younger than every entry. A claim entry turns the release
into a free of that entry's slot, and a free entry turns it into not found.
Without such an entry, a claimed result is freed at its slot and anything else
is not found.

The two requests of one decision cycle were issued in the same cycle, so by
the half rule they can share a bucket only when both are releases. Lane 1
therefore decides beside lane 0, and the only dependency between them is two
releases of the same bank, bucket and fingerprint, for which lane 0 frees the
entry and lane 1 is not found. The table compares are made one cycle ahead
(section 3.2), so that the decision cycle holds only masks, a rotating
first-available select and small priority selects.

Requests are decided in the order of their issue cycles, lane 0 first within
a cycle, and each lane in its own request order. A release hold or an
almost-full stop can keep a request at issue while a request accepted one
cycle later on the other lane catches up, and both then issue in one cycle.
The relative order of two requests of different lanes that are in flight
together is therefore free. Either order grants every tuple at most once.

Ring, configuration and counters
--------------------------------

The register ring node runs on ``ring_clk``. It forwards 9-bit symbols with a
fixed delay of two ring cycles and answers frames addressed to its slice in
place, in the status and read data symbols of the same frame. It parses only
a frame whose header follows an idle symbol. After a ring reset it sends idle
symbols until it has received an idle symbol, so the tail of a frame cut by
the reset never reaches the next slice, where it could be parsed as a frame of
its own.

Configuration registers and counters sit on ``clk``. Each access crosses by a
four-phase level handshake through two-flop synchronizers, with address, data
and the write bit held while the request is high. The core performs the access,
raises its acknowledge with the status and read data held, and lowers the
acknowledge once it sees the request low. The held status and read data
registers are outside the core reset, so a reset during a crossing cannot
change an answer that is already on its way to the ring. The ring side sees a
registered in-reset flag of the core through its own synchronizer. When it
sees the flag, it ends the pending access with status 0x04 and lowers its
request, and it starts no access while the acknowledge is still high. After a
core reset the core serves a request only after it has seen the request low,
so an access raised before the reset is never performed after it.

The hash key and the port range decide where each claim is stored, so they are
written only while the slice is disabled. Enabling the slice holds the lanes
and waits until no request is in the skid registers, the pipeline or the grant
queues and the write buffers and commit registers of all banks are empty. If
the key or the range was written since the last clear, it then clears all
banks. Only then does it set ``ENABLE`` and reopen the lanes. A grant is
therefore never delivered after the clear that erases its claim has started,
and an enable without a change of the key or range keeps every claim. The
register map, the frame format and the sequence at the ports are given in the
Quzhou-PRA interface specification, sections 7 and 8.

Pipeline
========

Stages and latency
------------------

The pipeline is given in the following table, counted in core clock edges from
the edge at which the request transfers.

.. list-table::
   :header-rows: 1
   :widths: 8 10 82

   * - Edge
     - Where
     - Registered at this edge
   * - 0
     - spine
     - request in the lane's input register at the pins, or in its skid entry
       when the input register is taken, with the tuple already keyed and
       passed through the chi layer
   * - 1
     - spine
     - tuple parts of the row and fingerprint hashes, block offset of each bank
       (drawn, masked and folded), release bank, half, bucket and range check,
       own half bit, rotation, and the ``PORT_BASE`` that the offsets count
       from
   * - 2
     - spine
     - half chosen, port parts of the hashes finished, probes and tags in the
       bank bus drivers, request context (kind, half, rotation, release bank,
       grant fields, block of each bank as offset plus the base held at edge
       1)
   * - 3
     - bank
     - probe in the bank's input register, context in the spine's delay stage
   * - 4
     - bank
     - SRAM address captured, write-buffer match registered, tag table written
   * - 5
     - bank
     - SRAM data overlaid and compared, result in the bank's output register
   * - 6
     - spine
     - result and context registered, table compares made (banks blocked by
       table rows 1 to 3, youngest release hit, same-bucket bits against the
       pair decided now)
   * - 7
     - spine
     - decision, commit in the commit bus drivers and in table row 1, grant in
       its output register or queue
   * - 8
     - port and bank
     - grant transfers when ``gnt*_ready`` is high, commit in the bank's commit
       input register

With an idle slice and ``gnt*_ready`` high, a grant transfers at the eighth
edge after its request transferred, because an empty grant queue is bypassed.
The limit of ten cycles holds without contention. A release hold or an
almost-full stop keeps requests at issue, and under a sustained stop a request
waited 35 cycles there in the pipeline model. A pair of register stations on
the bank buses (one on the way out, one on the way back) adds two cycles, so
the design allows one such pair at most and is planned without one.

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

The table keeps three rows of commits per lane. In cycle 6 each incoming
request is compared, bank by bank, against rows 1 to 3 and against both
requests being decided in that cycle, whose winners are not yet known. In
cycle 7 the same-bucket bits against that pair are masked with its commits,
which by then sit in row 1. Together this covers exactly the four cycles
before the decision.

Write buffer and almost-full
----------------------------

A bank registers ``almost_full`` at edge ``x`` from its state after edge
``x - 1``, counting every record in the buffer and every commit in the commit
input and staging registers as a new record. The spine registers the flag at
edge ``x + 1`` and issues no probe at edge ``x + 2`` or later, so the last
probes that can still commit were issued at edge ``x + 1``. A probe issued at
edge ``i`` commits into the commit input register at edge ``i + 6``, so the
commits captured at edges ``x`` to ``x + 7`` are not counted in the flag. That
is 8 edges with up to two commits each, 16 records. The bank reserves 18
records and sets the flag when more than 32 - 18 = 14 records are used. The
flag does not credit a drain in progress or a record that will replace
another. The pipeline model shows how thin the margin is. Its buffer of 16
records with a margin of 14 fills exactly and is kept from overflowing only
by the drain, and a margin of 13 overflows. At the workload a bank
receives about 0.25 commits per cycle (two requests per cycle spread over
eight banks), and each SRAM is free of probes in about half of all cycles, so
the drain keeps the buffer well below the flag. The buffer never overflows,
and the bank RTL asserts it.

Intake and grant queues
-----------------------

Each lane has a two-entry skid register in front of the hash stage, because
``req*_ready`` is registered and one more request can arrive in the cycle
after the lane stops. ``req*_ready`` is high only when the lane will have a
free skid entry and a place in its grant queue in the next cycle, and the
slice is not in reset and no enable sequence or clear runs. A place is
reserved at the request transfer and freed one cycle after its grant
transfers, at best nine edges later. Because ready is decided a cycle ahead,
nine places are taken when the next request is admitted, so each lane has ten
places (the grant output register and a queue of nine) and a lane with
``gnt*_ready`` held high takes one request in each cycle. ``gnt*_ready`` low
never stalls the pipeline. It stops intake once the places are taken.

``gnt*_ready`` is not registered. It reaches the load enable of the grant
output registers through one gate, because a ready sampled a cycle late would
repeat a grant after each transfer. The next state of the output registers is
formed in advance for both values of ``gnt*_ready``.

Critical cycles
---------------

Cycle 5 in the bank is the tightest path with an SRAM. It holds the SRAM clock
to data delay of 218 ps, the overlay of the matched records, the fingerprint
compare of eight entries and two priority encoders. The write-buffer match is
done in cycle 4 so that cycle 5 holds only a two-input overlay per entry. In
bank_place_1 this path has 226 ps of slack at SS with the SRAM delay derated by
10%, and the worst path of the bank is the cycle-4 match (+81.8 ps). The SRAM
delay comes from the abstract model's typical view, the only one available,
so all margins of this cycle are estimates.

Cycle 7 in the spine is the one-cycle loop of winner select and table masks,
which the next decision depends on, and cycle 1 holds the tuple hash, the
offset draw and its fold in series. Cycles 3 and 6 hold only the wire of up to
450 um between the spine and the farthest bank. The placed figures of
top_place_1 at SS, with ideal clocks and placement estimates, are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 50 18 32

   * - Path group
     - Worst slack
     - Worst path
   * - Spine registers
     - +24.9 ps
     - input register to block offset (cycle 1)
   * - Request pins to registers
     - +124.9 ps
     - ``req0_valid`` to the lane's ready register
   * - Registers to grant pins
     - +145.6 ps
     - synchronized reset to ``gnt0_valid``
   * - Spine to farthest bank
     - +223.4 ps
     - probe bucket to bank 4
   * - Farthest bank to spine
     - +186.2 ps
     - ``clear_busy`` of bank 4

The bank buses therefore need no register station.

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

The core clock enters at the middle of the north edge (x = 504.6 um, the
middle of the spine). The mux and a BUFx16f root sit in the spine next to the
pin. The banks' ``clk`` pins are taken off the core clock before clock tree
synthesis and fed by a trunk of their own, one BUFx16f in the north corridor
above each bank's pin, chained outwards from the root, and a tap buffer to
each pin. The trunk runs on M6 and M7 at twice the width. Clock tree synthesis
builds only the spine, ring and scan trees. The trunk is then balanced at SS
with delay cells of about 24 ps, ahead of each bank's tap until the bank pins
lie within 10 ps of each other, and ahead of the spine's root until the spine
flops meet the mean arrival at the bank flops (top_cts_1). A tree built by
clock tree synthesis over all sinks, the bank pins included, brought the bank
flops to about 620 ps, over the insertion limit.

The insertion and skew budgets are given in the following table with the
measured figures. The insertion limit is 595 ps and the skew limit 100 ps.

.. list-table::
   :header-rows: 1
   :widths: 36 14 26 24

   * - Share
     - Budget
     - Measured
     - Run
   * - Trunk insertion, ``clk`` pin to bank ``clk`` pin
     - about 300 ps
     - 270 to 290 ps at SS
     - top_route_1
   * - Bank insertion, bank ``clk`` pin to flops and SRAMs
     - about 250 ps
     - 246 ps mean, 282.7 ps late, at SS
     - bank_signoff_3, bank_route_1
   * - Insertion, ``clk`` to every sink
     - at most 595 ps
     - 567.4 ps late at SS (spine)
     - make_signoff_2
   * - Skew between bank instances, spread of the bank means
     - 40 ps
     - 18.8 ps at SS, 15.1 ps at FF
     - make_signoff_2
   * - Skew inside a bank, spread of one bank's sinks
     - 40 ps
     - 20.7 ps at SS
     - make_signoff_2
   * - Skew between spine and banks, spine sinks beyond the bank sinks' range
     - 20 ps
     - 7.4 ps at SS, 0 at FF
     - make_signoff_2
   * - Skew across the hierarchy
     - at most 100 ps
     - 46.9 ps at SS, 30.9 ps at FF
     - make_signoff_2

Every share is read on one set of arrivals, midway between early and late
at each sink, as in the clock table below. The split keeps the bank sinks
within 80 ps of each other and the spine sinks within a further 20 ps of
that range, so that every pair of sinks lies within 100 ps. The on-chip
variation between early and late arrivals is not part of the skew budget,
because the 5% derate is applied to every timed path. The spine-to-bank
share is the distance by which the spine's sinks reach beyond the range of
all bank sinks: 7.4 ps at SS and none at FF (make_signoff_2). The trunk is
balanced at clock tree synthesis to 10 ps between bank pins on placement
estimates; routed, the bank means spread 18.8 ps at SS and 15.1 ps at FF.
The trunk to a far bank is mostly wire, which does not speed up at FF,
while the path to a near bank is mostly delay cells, so the near banks lag
at SS and lead at FF. The bank means lie 20.0 to 1.2 ps ahead of the
spine's mean at SS and from 5.4 ps ahead to 9.7 ps behind it at FF. The
spine's share is kept at 20 ps because hold on the spine-to-bank paths at
FF depends on it: at the latest copy at FF (``bank[0]``) the worst such
path keeps 40.8 ps, and the scan inputs into it 24.4 ps. The spine's
latest sink, 567.4 ps at SS, lies within the 595 ps insertion limit. The
request and grant port registers sit next to their pins and are clocked
within 30 ps of the mean arrival (within 10.4 ps at every corner,
counter_clear_signoff_10), because their budgets count from that arrival.

The per-instance clock table of release 1.3's slice (make_signoff_2) is
given in the following table, in ps, with the banks from the spine outwards on each side. Distance
is that of the bank's middle from the middle of the spine. Insertion is the
earliest early arrival at FF and the latest late arrival at SS, skew is the
spread of the arrivals midway between early and late, and hold is the worst
hold slack at the instance's registers.

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 12 12 10 10 10 10

   * - Instance
     - Distance (um)
     - Sinks
     - Insertion FF
     - Insertion SS
     - Skew SS
     - Skew FF
     - Hold SS
     - Hold FF
   * - ``bank[3]``
     - 103.5
     - 1,813
     - 261.8
     - 564.1
     - 20.7
     - 15.9
     - 39.3
     - 13.6
   * - ``bank[2]``
     - 218.6
     - 1,813
     - 265.4
     - 556.7
     - 20.6
     - 15.9
     - 39.3
     - 13.6
   * - ``bank[1]``
     - 333.8
     - 1,813
     - 269.1
     - 549.4
     - 20.6
     - 15.9
     - 39.3
     - 13.6
   * - ``bank[0]``
     - 449.0
     - 1,813
     - 275.3
     - 545.2
     - 20.6
     - 15.9
     - 39.3
     - 13.6
   * - ``bank[7]``
     - 103.5
     - 1,813
     - 261.4
     - 563.9
     - 20.6
     - 15.9
     - 39.3
     - 13.6
   * - ``bank[6]``
     - 218.7
     - 1,813
     - 264.7
     - 556.2
     - 20.7
     - 15.9
     - 39.3
     - 13.6
   * - ``bank[5]``
     - 333.9
     - 1,813
     - 267.6
     - 547.3
     - 20.6
     - 15.9
     - 39.3
     - 13.6
   * - ``bank[4]``
     - 449.1
     - 1,813
     - 273.7
     - 543.0
     - 20.6
     - 15.9
     - 39.3
     - 13.6
   * - ``spine``
     - -
     - 6,490
     - 268.3
     - 567.4
     - 26.5
     - 19.4
     - 38.3
     - 12.9

The worst slack of the paths that cross each bank's edge is given in the
following table, in ps, from the same run. Inputs are the paths from spine
registers into the bank's probe, commit and control (``rst``,
``clear_start``) registers, and outputs those from its result and status
registers into the spine. The group of each worst path is given in
parentheses.

.. list-table::
   :header-rows: 1
   :widths: 12 11 11 11 11 11 11 11 11

   * - Instance
     - Inputs, setup SS
     - Inputs, setup FF
     - Inputs, hold SS
     - Inputs, hold FF
     - Outputs, setup SS
     - Outputs, setup FF
     - Outputs, hold SS
     - Outputs, hold FF
   * - ``bank[3]``
     - +418.3 (commit)
     - +717.1 (commit)
     - +108.3 (control)
     - +43.7 (control)
     - +459.6 (status)
     - +752.8 (status)
     - +119.7 (result)
     - +37.3 (result)
   * - ``bank[2]``
     - +227.3 (commit)
     - +632.7 (commit)
     - +103.4 (probe)
     - +35.1 (probe)
     - +225.6 (status)
     - +630.3 (status)
     - +83.9 (result)
     - +40.4 (result)
   * - ``bank[1]``
     - +168.2 (commit)
     - +603.6 (commit)
     - +121.9 (control)
     - +40.3 (control)
     - +169.4 (status)
     - +589.5 (status)
     - +129.8 (result)
     - +73.3 (result)
   * - ``bank[0]``
     - +151.7 (commit)
     - +577.4 (commit)
     - +138.0 (control)
     - +40.8 (control)
     - +179.8 (status)
     - +554.8 (status)
     - +228.8 (result)
     - +117.5 (result)
   * - ``bank[7]``
     - +461.9 (probe)
     - +753.1 (commit)
     - +68.7 (commit)
     - +29.4 (control)
     - +433.5 (status)
     - +741.7 (status)
     - +116.7 (status)
     - +35.5 (status)
   * - ``bank[6]``
     - +248.3 (commit)
     - +642.9 (commit)
     - +90.1 (probe)
     - +31.7 (probe)
     - +244.1 (status)
     - +643.3 (status)
     - +147.7 (result)
     - +69.7 (result)
   * - ``bank[5]``
     - +165.8 (commit)
     - +611.9 (probe)
     - +141.3 (probe)
     - +50.0 (probe)
     - +150.7 (status)
     - +569.2 (status)
     - +255.0 (status)
     - +126.8 (status)
   * - ``bank[4]``
     - +177.3 (commit)
     - +585.5 (probe)
     - +251.9 (probe)
     - +101.5 (probe)
     - +139.7 (status)
     - +531.8 (status)
     - +373.6 (result)
     - +196.2 (result)

In shift mode every hold figure equals that of func, and setup is at least
+9,073 ps against the 10,000 ps period. Setup at SS falls from near to far
on both sides as the wire grows, to +151.7 ps on the inputs of ``bank[0]``
and +139.7 ps on the outputs of ``bank[4]``. Hold at FF does not follow
the distance. It is worst at ``bank[7]`` and ``bank[6]`` (+29.4 and +31.7
ps), the near copies on the east side, whose clock comes late from the
trunk over a short wire. The registers at the two ends of each group's
worst paths, over all copies and both corners, are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Group
     - Launching registers
     - Capturing registers
   * - probe
     - ``u_issue.probe_valid_L``, ``probe_bucket_L``, ``probe_fp_L``,
       ``probe_tag``
     - ``probe_valid_q``, ``probe_bucket_q``, ``probe_fp_q``,
       ``probe_tag_q``
   * - commit
     - ``u_decide.commit_valid_L``, ``commit_op_L``, ``commit_slot_L``,
       ``commit_tag``
     - ``commit_valid_q``, ``commit_op_q``, ``commit_slot_q``,
       ``commit_tag_q``
   * - control
     - ``u_status.bank_rst``, ``bank_clear_start``
     - ``rst_q``, ``clear_start_q``
   * - result
     - ``g_lane[L].u_result.result_*``
     - ``u_decide.found_*_L``
   * - status
     - ``u_write_buffer.almost_full``, ``u_write_buffer.idle``,
       ``u_clear.busy``
     - ``u_status.full_seen``, ``idle_seen``, ``clear_busy_seen``

No boundary hold at FF is under 29 ps. The scan paths from the top's scan
inputs into ``bank[0]`` hold by +24.4 ps at FF in func mode, because
``bank[0]`` is the latest copy at FF.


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

The minimum lengths are 32 ``clk`` cycles for ``rst_n`` and 8 ``ring_clk``
cycles for ``ring_rst_n``. A core reset must last until the ring side has seen
the core's in-reset flag and its lowered request has reached the core, so that
the core leaves reset with no access pending from before it. The steps are
given in the following table, as worst-case times from the fall of ``rst_n``
(T_core = 1.0667 ns, T_ring = 5.0 ns).

.. list-table::
   :header-rows: 1
   :widths: 64 18 18

   * - Step
     - Takes
     - Time
   * - Internal reset through the two-flop synchronizer, then the registered
       in-reset flag
     - 3 T_core
     - 3.2 ns
   * - In-reset flag through the ring side's two-flop synchronizer, including
       the sampling edge
     - 3 T_ring
     - 18.2 ns
   * - Ring side ends the access with 0x04 and lowers its request register
     - 1 T_ring
     - 23.2 ns
   * - Low request through the core's two-flop synchronizer
     - 3 T_core
     - 26.4 ns

The internal reset lasts at least as long as the pin pulse less one cycle, and
ends two or three edges after the pin rises, so a pulse of
``n x 1.0667 ns >= 26.4 ns`` suffices, which gives n = 25. The specified 32
cycles (34.1 ns) keep 7.7 ns of margin, more than one ring cycle, and cover
more than six ring cycles, so the ring side sees the flag with certainty.

A ring reset forces the ring request low at its first active edge. The core
may have just started an access. It sees the request low through its
synchronizer and drops its acknowledge within about 6 core cycles (6.4 ns),
inside two ring cycles. The acknowledge must then stay low for a full ring
cycle before the ring side's acknowledge synchronizer leaves reset, so that
its first sample cannot resolve high. That takes 1 + 2 + 1 = 4 active edges,
and a pulse of ``n`` ring cycles gives at least ``n - 1``, so n = 5 (25 ns)
suffices. The specified 8 ring cycles (40 ns) keep three ring cycles of
margin.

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
enable is driven by ``scan_en`` so that the gates are open during shift. Each bank
chain holds about 453 flops (bank_place_1), and the spine chains 4 and 5 hold
6,490 and 112 flops (make_signoff_2), each starting and ending at the west pins.

Floorplan
=========

Bank outline
------------

The bank outline is solved from the first synthesis (bank_synth_1) for the
54% utilization target, counted as cells, taps and macros over the core. The
height stays at 140 um, which the 168 um strip leaves between its two 14 um
corridors, and the width follows from the areas in the following table.

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - Item
     - Area
   * - Standard cells after synthesis, 13,658 cells
     - 1,850.96 um2
   * - Scan flops, 1,809 x 0.0729 um2 over the plain flops
     - 131.88 um2
   * - Taps and end caps, 2,048 x 0.108 x 0.270 um
     - 59.72 um2
   * - SRAMs, 4 x 16.720 x 84.000 um
     - 5,617.92 um2
   * - Total
     - 7,660.48 um2
   * - Core at 54%, 7,660.48 / 0.54
     - 14,186 um2

With 510 rows of 0.270 um (137.70 um) the core is 103.02 um wide, rounded up
to 1,908 sites (103.032 um). A core margin of 1.080 um on each side gives a die
of 105.192 x 140.000 um. After placement (bank_place_1) the bank holds 15,141
logic cells (2,100.4 um2) at 54.8% utilization, with an SLVT share of 6.4%, and
meets the clock with +81.8 ps of setup slack and +30.1 ps of hold slack at SS
with ideal clocks. The floorplan check passed every target on that placement.
The routed bank keeps this outline, at 56.2% utilization after clock tree
synthesis, port buffers and hold repair (bank_signoff_3).

The SRAMs stand upright as two mirrored pairs, oriented MY, R0, MY and R0 from
west to east. The outer two sit on the core edges and the inner two back to
back, so the pins of each pair face a logic channel of
(103.032 - 4 x 16.720) / 2 = 18.076 um. A keep-out of 1.080 um on each SRAM
side leaves channel rows of 15.916 um, above the 14 um below which a row beside
a macro gets no tap. The SRAM abstracts block M1 to M4 only, so the bank routes
M5 and M6 over them. The four scan chains hold 453, 453, 453 and 450 flops
(bank_place_1).

Strip
-----

The strip is solved from the bank outline in top_place_1 and kept through
top_place_6, as the following table shows. The origin is the south-west
corner.

.. list-table::
   :header-rows: 1
   :widths: 22 52 26

   * - Item
     - Arithmetic
     - Result
   * - Height
     - 14 + 140 + 14 = 168, rounded to 619 rows of 0.270 um inside a
       0.540 um core margin
     - 168.210 um
   * - Bank row
     - 2 x 3 + 8 x 105.192 + 6 x 10
     - 907.536 um
   * - Width
     - 6 x 168.210, at least the bank row plus a 30 um spine
     - 1,009.260 um
   * - Spine
     - 1,009.260 - 907.536
     - 101.724 um
   * - South corridor
     - bank row at y = 14.064 um, snapped to a track
     - 14.064 um
   * - North corridor
     - 168.210 - (14.064 + 140.000)
     - 14.146 um
   * - Channels
     - as placed, three on each side
     - 9.960 to 10.008 um

The strip is 1,009.26 x 168.21 um (6.00:1, 169,768 um2), of which the banks
take 117,815 um2. The columns are listed in the following table, with nominal
edges that the flow snaps to the site grid.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Column
     - x from (um)
     - x to (um)
   * - West margin
     - 0
     - 3.000
   * - ``bank[0]``
     - 3.000
     - 108.192
   * - ``bank[1]``
     - 118.192
     - 223.384
   * - ``bank[2]``
     - 233.384
     - 338.576
   * - ``bank[3]``
     - 348.576
     - 453.768
   * - Spine
     - 453.768
     - 555.492
   * - ``bank[7]``, mirrored
     - 555.492
     - 660.684
   * - ``bank[6]``, mirrored
     - 670.684
     - 775.876
   * - ``bank[5]``, mirrored
     - 785.876
     - 891.068
   * - ``bank[4]``, mirrored
     - 901.068
     - 1,006.260
   * - East margin
     - 1,006.260
     - 1,009.260

Banks 0 to 3 stand west of the spine from the west end inwards, unflipped,
and banks 4 to 7 east of it from the east end inwards, mirrored about the
vertical axis. Scan chains 0 to 3 then enter bank 0 beside the west pins, run
east to bank 3, jump once to bank 4 at the east end and leave bank 7 beside
the spine. With the banks in index order the returning ``scan_out`` wires
crossed the whole strip and missed their budget by 324 ps (top_place_4). Lane 0
is the outer probe lane of every bank. The channels hold only repeaters, clock
buffers and hold buffers.

The spine takes the width that the narrower bank leaves. Its 23,829 cells
take 4,756 um2 as placed, 33% of a 101.7 x 140 um spine (top_place_1). The
first-cut spine of 30 um (a 937.55 um strip at 5.57:1) overflowed the trial
route in 21 tracks inside the spine and at its corner with the north corridor
(top_place_3). Rows stop 1.08 um from every bank, and the channels and end
margins carry soft placement blockages. The corridors beside the banks are
capped at 10% density during global placement, which keeps the spine's logic
in the spine. Without the cap the north corridor overflowed by 7 tracks at the
corner over bank 7 (top_place_2).

Pins
----

The top pins are placed as in the following table. All request and grant pins
lie over the spine, inside the middle thirds of the north and south edges
(x = 336.4 to 672.8 um), so that request and grant wires stay out of the
corridors.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 50

   * - Pins
     - Edge
     - Layer
     - Place
   * - ``clk``, ``scan_clk``, ``rst_n``
     - north
     - M5
     - ``clk`` at x = 504.6 um, the other two 0.5 um on either side
   * - ``req0_*``, ``req1_*`` (260 pins)
     - north
     - M5
     - 25 um on each side of ``clk``, lane 0 west of it, 0.192 um apart
   * - ``gnt0_*``, ``gnt1_*`` (132 pins)
     - south
     - M5
     - 25 um on each side of the middle, lane 0 west of lane 1
   * - ring, ``slice_id`` (24 pins)
     - west
     - M4
     - y = 1 to 13 um, facing the south corridor
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out`` (14 pins)
     - west
     - M4
     - y = 155 to 167 um, facing the north corridor

The test pins face the north corridor, level with the banks' scan pins in
their north band (y = 131 um). With them on the south corridor the returning
``scan_out`` wires ran about 100 um further and missed their budget by 56 ps
(top_place_6).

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
cells, and M8 and M9 carry power. The top drives both probe tag pins of a bank
from one tag net and both commit tag pins from another, so a bank needs 55
probe wires and 34 wires of commits, results and flags. The count of wires
against tracks at the spine edge, where the buses of four banks meet, is given
in the following table for each corridor half.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Signals
     - North, west
     - North, east
     - South, west
     - South, east
   * - Probes, 4 x 55
     - 220
     - 220
     -
     -
   * - ``rst`` and ``clear_start``, 4 x 2
     - 8
     - 8
     -
     -
   * - Clock trunk, up to three shielded segments
     - 7
     - 7
     -
     -
   * - Chains 0 to 3, back from bank 7 or across to bank 4
     - 4
     - 4
     -
     -
   * - Chains 4 and 5, in and out
     - 4
     -
     -
     -
   * - ``scan_en`` and ``test_mode``
     - 2
     - 2
     -
     -
   * - Commits, results and flags, 4 x 34
     -
     -
     - 136
     - 136
   * - Ring and ``slice_id``
     -
     -
     - 24
     -
   * - Tracks used
     - 245
     - 241
     - 160
     - 136
   * - Share of 509 tracks
     - 48%
     - 47%
     - 31%
     - 27%

Half the tracks remain for the via stacks of the power grid, pin access of the
corridor repeaters and detours, which sets the corridor width at 14 um. The
trial global route of top_place_1 and of top_place_6 found no overflow in any
region: both corridors, the spine, the six channels and the two ends over the
banks.

Power grid
----------

The banks carry M1 and M2 rails, M5 and M6 straps and supply pins on M6. The
top carries M1 and M2 rails and M5 and M6 straps in the spine and corridors,
M7 pairs every 5.4 um that drop onto the banks' M6 pins, M8 pairs every 10 um
and M9 pairs on the bump columns. The static drop limit of 3% of the supply
per rail is shared as 1% inside a bank and 2% at the top, because the drops of
the two levels add. At the typical supply of 0.70 V these are 7 mV and 14 mV.
A bank is analysed fed at its M6 supply pins. The power of each SRAM is taken
as 6 mW, an estimate from the abstract model, which gives 24 mW of SRAM power
per bank and 192 mW per slice. The logic power comes from the activity of the
workload run.

The slice is fed from VDD and VSS bumps on a 50 um grid over the strip. A bump
site is at ``x = 29 + 50i`` um (i = 0 to 19) and ``y = 34 + 50j`` um
(j = 0 to 2), and carries VDD where ``i + j`` is even and VSS where it is odd,
which gives 30 bumps of each net. The M9 straps run north and south in pairs,
one pair on each bump column, with the VDD strap centred 3 um west of the column
and the VSS strap 3 um east of it. The feed point of a bump is on its net's
strap of that column at the bump's row, for example VDD at (26, 34) um and VSS
at (32, 84) um for column 0. The M8 straps run east and west and tie the
columns together.

The flow's own static analysis of top_place_1, with each bank drawing its
24 mW of SRAM power at one point and no logic power, gave a worst drop of
1.47% on VDD and 1.39% on VSS against the top's 2%. These figures are
estimates. With M7 pairs every 10.8 um and M8 pairs every 20 um the drop rose
to 2.45% (top_place_5), so the denser grid stays.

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
   * - ``req*`` inputs, ``req*_ready`` outputs
     - ``clk``
     - 480 ps
     - 0 ps
     - func
   * - ``gnt*`` outputs, ``gnt*_ready`` inputs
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
``req*_ready`` and ``gnt*_valid`` are registers ANDed with the synchronized
core reset, and ``gnt*_ready`` reaches the grant output registers through one
gate (section 3.4).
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
with a whole cycle for the wire. A budget of 700 ps left some bank output
paths short in synthesis, so the cycle is split with 600 ps to the top, which
is ample for the wire to the farthest bank (section 3.5). The budgets are
given in the following table,
counted from the mean arrival of the core clock at the bank's registers.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 48

   * - Ports
     - Max
     - Min
     - Reason
   * - Inputs
     - 600 ps
     - 40 ps
     - the top has 600 ps for its launch and the corridor wire, the bank the
       rest of the cycle (about 435 ps after the 32 ps uncertainty) for its pin
       register
   * - Outputs
     - 600 ps
     - 0 ps
     - the bank has about 435 ps for its output register, the top 600 ps for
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
6 to 8. It is chosen on cells and SRAMs together, against the planned 176,000
cells and 32 SRAMs of the slice. Cells alone would favour fewer banks when
banks come out large, while six banks would leave 24 SRAMs and 49,152 claims.
The figures for each choice are given in the following table, with 15,141
cells per bank (bank_place_1) and 23,829 cells at the top (top_place_1), before
clock tree synthesis and hold repair.

.. list-table::
   :header-rows: 1
   :widths: 12 30 16 12 14 16

   * - Banks
     - Cells
     - Against 176,000
     - SRAMs
     - Claims
     - Candidates
   * - 6
     - 6 x 15,141 + 23,829 = 114,675
     - -61,325
     - 24
     - 49,152
     - 6
   * - 7
     - 7 x 15,141 + 23,829 = 129,816
     - -46,184
     - 28
     - 57,344
     - 7
   * - 8
     - 8 x 15,141 + 23,829 = 144,957
     - -31,043
     - 32
     - 65,536
     - 8

Eight banks come nearest the plan on both counts, so ``NUM_BANKS`` of the
slice is 8. The RTL elaborates for 6 and 7. Six banks are built as the
derivative ``pra_top_6bank`` of section 10, where a block is 12 ports and a
range starts on a multiple of 12 and ends at port 49,151 at the highest.
Seven banks are not built.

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
     - request input and skid registers, key and chi layer, ready and grant
       places, one per lane
   * - top
     - ``pra_hash``
     - keyed hashes, block offsets, buckets and fingerprints of both halves
   * - top
     - ``pra_issue``
     - half choice, release collisions, probe drivers and tags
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
     - bank resets, ``clear_start``, the registered bank flags and
       ``pipe_idle``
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
     - 32 records, almost-full and idle flags
   * - bank
     - ``pra_bank_drain``
     - read-merge-write of one record at a time, one per SRAM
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

The RTL is frozen at the commit named in the README. After the freeze, an RTL
change needs a reason from a run record, a review or a failing test.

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
author. Each run keeps a scoreboard of one grant per request tag, in order per
lane. A port monitor (``tests/bank_port_monitor.sv``), bound into each copy
of ``pra_bank`` in a simulation of its own (``make bank-monitor``), follows
that copy's commits, records and clears from its pins, and checks each of its
outputs at each edge against the Quzhou-PRA interface specification, section
10.2, together with the spine's guarantees listed there. It is kept out of
the testbench, because the sign-off command's bench may not reach inside the
design, so the command's mutant check does not see it. A unit test of the
bank's write buffer (``tests/write_buffer_tb.sv``, ``make
write-buffer-test``) holds a record at every position against a newcomer
whose key differs in one bit, on either lane, and checks every record after
every edge against a reference model. The twelve runs,
selected by ``+test=``, are listed in the following table, whose last column
names rows of the Quzhou-PRA design review. The resets and reset_cycles runs
start from a random value in every flop and SRAM row, which the simulator's
random reset (``+verilator+rand+reset+2`` with a fixed seed) fills in. All
twelve pass the sign-off command's bench check on both levels (mutants_3), and
pass again with the monitor bound in (mutants_4). The
workload run also passes on the bank's synthesized and routed netlists
(bank_signoff_4), which were not run again with the two random-start runs.

.. list-table::
   :header-rows: 1
   :widths: 16 60 24

   * - Run
     - Content
     - Covers
   * - directed
     - single requests on an idle slice with each status, latency of 8 edges,
       reserved opcodes, TCP and UDP on one tuple, the worked example of the
       interface specification, section 4
     - DR-5, DR-11, DR-27
   * - races
     - same-tuple pairs 0 to 8 cycles apart on both lanes, double releases 0
       to W + 1 cycles apart, release pairs colliding in each cycle, a release
       and an allocation in one cycle in each bank with all eight candidates
       probed and ``HOLDS`` unchanged, tuples chosen to fill one bank's write
       buffer
     - DR-1, DR-2, DR-4, DR-6, DR-18, F3
   * - empty_banks
     - both lanes allocate in each cycle into empty banks, then lane 0 on even
       and lane 1 on odd cycles, with both halves of each bank filling evenly
     - DR-14, DR-17
   * - random
     - random mix with back-pressure on the grant links (seeds 1 and 2, two
       runs)
     -
   * - port_range
     - ranges of 1 and 4,096 blocks and the reset range, releases below and
       above the range, invalid ranges refused at enable
     - DR-24
   * - ring
     - all registers and statuses, locked writes, key write in mid-traffic,
       enable with and without a change of the key or range, writes of
       ``CTRL`` while ``BUSY``, ``RESET_SEEN``, counters across disable and
       enable, enable with grants queued, back-to-back frames, short and long
       frames, a ring reset in mid-frame
     - DR-3, DR-15, DR-16, DR-19, DR-21, DR-22, DR-23, DR-26
   * - resets
     - both resets together at the minimum lengths from a random start, each
       reset alone and both, at the minimum lengths, in mid-traffic, a core
       reset in each core cycle of a ring crossing, where a failed access must
       not return the previous answer, and an access in the first cycle after
       each reset
     - DR-7, DR-8, DR-20, DR-23
   * - reset_cycles
     - from a random start, the core reset alone at its minimum length with
       the ring domain running, then the ring reset alone, with claims and
       counters checked after both. A ring read in each core cycle from 6
       before to 24 after the end of a core reset, a ring reset at its
       minimum length and both resets together in each ring cycle of a read,
       and a core reset while the ring clock is held with a request raised,
       which must end with status 0x05 and no effect
     - DR-7, DR-20
   * - workload
     - preload to 60% occupancy through the lanes, then sustained allocation
       that prints ``FIGURE allocs_per_cycle`` (at least 1.5), and the activity
       for power
     - DR-17
   * - commit_gaps
     - in each bank, one bucket filled to eight claims by lane 0 allocations
       six cycles apart after a free from lane 1, with the sixth claim
       released on lane 1 while it sits in the staging register, then a
       release on either lane 1 to 12 cycles behind the allocation it frees,
       followed by a repeat of the allocation. In bank 0, lane 1 then fills
       the write buffer from the top with records that cannot drain, so that
       a claim lands in position 17 beside a buffered free of slot 7, and
       allocates into that bucket, whose only free slot is 7
     - DR-1, DR-6
   * - write_buffer
     - in each bank, releases of one SRAM in every fourth cycle and one slot
       claimed and freed over and over, beside allocations that probe the
       bank in every cycle, with no almost-full stop allowed, then the write
       buffer filled to the almost-full flag from both ends and from the
       bottom alone while the newest claims are released, released again and
       allocated again. The enable sequence must find every buffer empty,
       after which every claim is released and every released port is not
       found. A disable and an enable a few core cycles apart, with the core
       clock stopped between them, beside 14 records of one SRAM, must keep
       the lanes closed until those records have drained.
     - DR-2, F3

The random run is also run over seeds 1 to 80 at 1,066.67 and 1,000.0 ps,
on release 1.0's and release 1.1's RTL, by ``make bench-sweep`` outside
CI (bench_mend_1). The sweep keeps the counterexamples of the bench and
model faults mended in release 1.2, because the sign-off command's bench
takes twelve runs at most and each design file lists twelve.

The figures that the runs print are given in the following table
(bank_signoff_4).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Run
     - Measured
     - Limit
   * - Allocations per cycle at 60% occupancy
     - workload
     - 1.737
     - at least 1.5
   * - Allocations per cycle into empty banks
     - empty_banks
     - 2
     -
   * - Latency on an idle slice
     - directed
     - 8 cycles
     - at most 10

Planted faults
--------------

Six faults are planted in the RTL beside the sign-off command's own mutant
check, which runs on both levels (mutants_2, bank_signoff_4). Each is a patch
in ``tests/faults/`` that the sign-off command's fault check applies to a copy
of the RTL, and the named run must fail on it. The fault check runs in CI. The
faults are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 28 50 22

   * - Fault
     - Change
     - Must fail
   * - ``winner_table_short``
     - winner table of three cycles instead of four
     - races (DR-1)
   * - ``release_hold_dropped``
     - lane 0 issues in the cycle in which lane 1's held release goes alone
     - races (DR-4)
   * - ``half_beside_release``
     - an allocation beside a release takes the release's half
     - races (DR-14, DR-18)
   * - ``ready_in_reset``
     - ``req*_ready`` not forced low by the synchronized reset
     - resets (DR-8)
   * - ``answer_data_reset``
     - held ring read data cleared by the core reset
     - resets (DR-7)
   * - ``enable_skips_grant_queue``
     - a lane counts as idle with grants still queued
     - ring (DR-15)

Coverage of the RTL passes the sign-off command's coverage check
(bank_signoff_4).

Protocol models
---------------

Two Murphi models check the claim protocol at the smallest size at which
requests collide. ``model/protocol.m`` models the messages between two lanes,
one bank and one bucket of two slots with two tuples (probes, results,
commits and grants), and treats a message that a state does not expect as an
error. ``model/pipeline.m`` models the bank pipeline cycle by cycle from the
request transfer to the decision, with the skid registers, the release hold,
the tag table, the commit input register, the write buffer, the drain, the
almost-full flag and the winner table, and with only the stalls and bypasses
stated here. Both check ownership (no tuple granted twice), data (the SRAM,
the buffer and the commits in flight equal the granted claims), order and
deadlock. ``make model`` runs them outside CI in about 9 minutes. The runs
that must pass are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 42 18 10 8

   * - Run
     - Setting
     - States
     - Time
     - Result
   * - protocol
     - 4 requests, one bucket of 2 slots, 2 tuples
     - 19,161,473
     - 187 s
     - pass
   * - pipeline_rows
     - tuples in two rows of one SRAM, 3 requests
     - 1,342,872
     - 29 s
     - pass
   * - pipeline_bucket
     - tuples in one row, 3 requests
     - 1,116,540
     - 22 s
     - pass
   * - pipeline_buffer
     - paired filler allocations, 16 records, margin 14
     - 105,872
     - 3 s
     - pass

Thirteen planted variants must fail, and do. Among them are a winner table
of three cycles (a tuple granted twice, the case of DR-1), a margin of 13 in
the buffer run (overflow), four tags (a commit misses its tag table entry), a
buffer of 13 records (a request waits too long), a free in the table that is
ignored, a skid that hands on its newest entry, lane 1's record entering the
buffer first, and order checked by acceptance cycle. The last is the finding
F2 of the Quzhou-PRA design review, which section 2.3 settles. In the
message model, a table of two decisions, a tag reused at its decision, a
commit and a drain write that wait on each other (deadlock), a lane that
takes its newest grant and an allocation that ignores the table fail as well.

The decisions that the models needed are written into sections 2 and 3. The
models leave out the hashes, the candidate ranks, the other banks and three
of the four SRAMs (counted as records only), the grant queues, reset, the
clear, the enable sequence, rejected opcodes, releases outside the range and
fingerprint collisions. The message model has no timing, so it has no SRAM
conflict, release hold or almost-full stop. The pipeline runs are limited to
3 requests and the message run to 4, so the buffer fills only in the buffer
run.

Own checks
----------

The project's own scripts cover what the sign-off command does not measure.
They are listed in the following table with their results.

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - Check
     - Content
     - Result
   * - Four-state reset simulation (``make reset-xcheck``)
     - no control output of the top and bank RTL unknown after each reset.
       It fails on a clear sequencer without reset, as it must.
     - passes
   * - Scan shift simulation (``make scan-flush-bank``)
     - every pattern shifted through the four chains of the placed bank (453,
       453, 453 and 450 flops). It fails on two crossed chains, as it must.
     - passes (bank_place_1)
   * - Scan shift simulation of the top (``make scan-flush-top``)
     - every pattern shifted through the six chains of the routed top, with
       the routed bank's netlist in each of the eight copies (3,624, 3,624,
       3,624, 3,600, 6,490 and 112 flops). It fails on the spine's two chains
       crossed, as it must.
     - passes (scan_flush_top_1; make_signoff_2 on release 1.3's layout)
   * - Floorplan check
     - utilization, channels, keep-outs, pin sides, macro orientation, chains
       and routing layers
     - passes (bank_place_1)
   * - Clock tree check
     - bank insertion 282.7 ps late at SS against 295 ps, skew 21.9 ps against
       40 ps
     - passes (bank_route_1)
   * - Hold-buffer area
     - 2.34% of the bank's cell area and 4.76% of the top's, under 8%
     - passes (bank_route_1, top_route_1)
   * - SLVT share
     - 9.8% of the bank's cells and 5.8% of the top's, at most 35%
     - passes (bank_route_1, top_route_1)
   * - Corridor overflow
     - overflow per region of the top's global route, corridors included
     - none (top_place_1, top_place_6, top_route_1)
   * - Flat timing and clock table
     - both levels as one design at SS and FF in both modes (section 9.7),
       and the per-instance clock table with the worst paths across each
       bank's edge (section 4.2). The table fails on a scene missing, on a
       boundary path missing and on a bank missing from the placement, as it
       must.
     - passes (flat_timing_3)
   * - ECO change list (``make eco-bad``)
     - the ECO stage refuses a change list with a line that is no change
     - passes (eco_trial_1)

Layout results
--------------

The bank is routed and its whole sign-off passes (bank_route_1,
bank_signoff_4), and again at the release bars from an empty build folder
with the same figures (bank_signoff_5, release 1.0). Its figures are given
in the following table.
Power and drop rest on the SRAM's abstract model at 6 mW per SRAM, so they
are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Measured
     - Limit
     - Run
   * - Setup slack, func, SS
     - +73.0 ps
     - 0
     - bank_signoff_4
   * - Hold slack, func, FF
     - +13.6 ps
     - 0
     - bank_signoff_4
   * - Clock insertion, mean at SS
     - 246 ps
     - about 250 ps (plan)
     - bank_signoff_4
   * - Clock insertion, late at SS
     - 282.7 ps
     - 295 ps
     - bank_route_1
   * - Clock skew
     - 20.6 ps
     - 40 ps
     - bank_signoff_4
   * - Utilization
     - 56.2%
     - sized at 54%
     - bank_signoff_4
   * - Static drop (estimate)
     - 0.21%
     - 1%
     - bank_signoff_4
   * - Power per bank, workload (estimate)
     - 39.0 mW
     -
     - bank_signoff_4
   * - Router violations, DRC
     - 0, 0
     - 0
     - bank_signoff_4

The top is routed with the bank views (top_cts_1, top_route_1). Its figures
are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Measured
     - Limit
     - Run
   * - Setup slack, SS, extracted
     - +26.6 ps
     - 0
     - top_route_1
   * - Hold slack, extracted
     - +12.6 ps
     - 0
     - top_route_1
   * - Bank ``clk`` pins at SS
     - 270 to 290 ps
     - about 300 ps (plan)
     - top_route_1
   * - Port registers off the mean arrival, SS
     - -7.0 to +12.1 ps
     - 30 ps
     - top_route_1
   * - Hold-buffer area
     - 4.76%
     - under 8%
     - top_route_1
   * - SLVT share
     - 5.8%
     - at most 35%
     - top_route_1
   * - Global route overflow
     - 0
     - 0
     - top_route_1
   * - Router violations
     - 0
     - 0
     - top_route_1

Both levels end in an ECO stage (``9_eco``) on the routed and extracted
layout. It times the functional and shift modes at SS and FF, repairs any
setup, hold, slew, capacitance or fanout violation that is left, applies the
level's change list if there is one (``eco/README.rst``), and routes the
touched nets again incrementally, with every cell that was placed before held
in place. On the present layouts it finds nothing to repair and writes the
routed layout again unchanged, which the sign-off runs then read. Its own
worst figures are given in the following table (ps, from the stage's reports
in make_signoff_2).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level and mode
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - pra_bank, func
     - +61.7
     - +17.1
     - +238.6
     - +14.6
   * - pra_bank, shift
     - +8,995.0
     - +17.1
     - +9,171.9
     - +14.6
   * - pra_top, func
     - +35.5
     - +37.5
     - +279.7
     - +10.0
   * - pra_top, shift
     - +5,011.6
     - +37.5
     - +5,481.8
     - +11.2

The top's stage times the bank copies through their Liberty views, and the
flat timing in section 9.7 covers the boundary paths with parasitics.

The top's whole sign-off passes on release 1.3's layout (top_signoff_10,
development build). Its slack, timed by the bank's Liberty views, is +30.0
ps for setup at SS and +11.1 ps for hold at FF, with a skew of 27.1 ps and
a static drop of 1.66% (an estimate). What is not run or not judged is
listed in section 9.8.

Flat timing
-----------

Flat timing links the netlists and parasitics of the top and of the bank, the
latter once for each of the eight instances, and times them as one design.
It reads the top's constraints of each mode and then
``constraints/pra_top_sram.sdc``, which derates the SRAMs of every bank copy
as the bank's own constraints do: 0.90 early and 1.10 late on their delays
and 1.10 late on their checks, because the SRAM has a typical view only.
The worst slacks of release 1.3's slice (the counter clear top) are given
in the following table (make_signoff_2).

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - Setup
     - +39.3 ps
     - +275.4 ps
     - +5,076.6 ps
     - +5,514.5 ps
   * - Hold
     - +38.3 ps
     - +12.9 ps
     - +39.9 ps
     - +13.6 ps
   * - ``req*`` to registers, setup
     - +39.3 ps
     - +275.4 ps
     - +5,445.6 ps
     - +5,686.4 ps
   * - ``req*`` to registers, hold
     - +59.5 ps
     - +25.5 ps
     - +71.0 ps
     - +30.3 ps
   * - Registers to ``gnt*``, setup
     - +239.3 ps
     - +421.7 ps
     - +5,607.5 ps
     - +5,786.2 ps
   * - Registers to ``gnt*``, hold
     - +130.8 ps
     - +55.2 ps
     - +182.3 ps
     - +82.1 ps

The worst hold path at FF lies in the spine (+12.9 ps); inside each bank
copy the worst is +13.6 ps, as in the bank's own sign-off. Timed on the top
before the counter clear ECO, the SRAM paths keep at least +87.2 ps of
setup at SS into an SRAM input and +166.8 ps of hold at FF from an SRAM
read, 5.0 and 10.9 ps less than without the SRAM derate (make_signoff_2).
In shift mode a clock gate whose test enable is held high passes no clock
edge in flat timing, so only 485 of each bank's 1,813 sinks and 4,563 of
the spine's 6,490 are timed there. The sign-off command times them all.
The clock table and the worst paths across each bank's edge are given in
section 4.2. In shift mode the scan pins of every bank but the ``scan_out`` of ``bank[7]`` have no
timed path, for the same reason.

Not run
-------

The following are not run or not judged:

* the DRC deck on all windows of either level (it ran on 36 of the bank's
  154 windows and on 344 of the top's 1,717, as the command does for dies of
  these sizes),
* antennas, which the ASAP7 kit does not judge,
* capture through the functional logic in the scan flushes, which only shift.

Every figure on a path that touches an SRAM rests on the SRAM's typical-only
view and is an estimate.

Release 1.1 counter clear ECO
-----------------------------

Release 1.1 changes the top only: a ring write clears an event counter
(interface specification, section Counters). The change is made as a
functional ECO on the released top's routed layout, so the released bank
and its views are used as they are, and ``make signoff`` still rebuilds
release 1.0 before it. The RTL and testbench changes are patches in
``eco/counter_clear/`` that make applies to copies in the build folder.

The stage (``make counter-clear-eco``) synthesizes the patched RTL and
takes the fan-in cones of the registers whose next state the patch changes:
the 192 bits of the six event counters and the eight bits of
``ring_status``. Each cone runs from the register's D pin down to register
outputs. The stage opens the released ``9_eco`` layout with its
parasitics, copies the 707 cells of the cones in with every released cell
locked, sweeps the 597 cells of the old cones that drive nothing any more,
routes the touched nets incrementally, fills, extracts, and repairs only
what the extracted layout misses. No register, clock tree cell, scan
connection or pin changes. The copied cones come from a synthesis with 250
ps more setup margin on ``clk`` than the released one, because they are
legalized into the space that the finished layout leaves
(counter_clear_eco_1). The clear selects the increment after the adder, so
the ring side's address reaches each counter through the decode and one
selection only.

The ECO's sign-off configuration (``signoff/pra_top_counter_clear.toml``)
includes the same locked limits and repeats the top's settings, with the
patched design, a ``[frozen]`` table on the released DEF and its own goals
on the frozen figures. Its equivalence check compares the ECO'd netlist
with the synthesis of the patched RTL, and its bench, coverage and mutant
checks run on the patched RTL and testbench. Release 1.0's planted faults
are carried into the patched copy, and two faults of the change are
added: the patched ``pra_config.v`` put back to release 1.0, and a clear
that keeps only lane 0's event of its cycle. The testbench's counter clear
steps run at the end of the ring run, because the bench takes at most
twelve runs. One step sends 64 clears whose symbol 5 reaches the slice in
each eighth of the core period in turn. ``ring_clk`` runs at 200 MHz with
no frequency offset, and where 24 ring edges do not drift into the wanted
eighth, as at an integer ratio of the periods, the bench stretches one low
phase of ``ring_clk`` by less than one core period ahead of the clear.

1,000 MHz grade
---------------

The 1,000 MHz grade runs ``clk`` at 1,000.0 ps with release 1.1's function,
and ``ring_clk`` and ``scan_clk`` unchanged. It keeps release 1.1's eight
banks, outline, pins, pin order, bump map and floorplan, so that the chip
can place either grade in the same slot. The constraints read the period
from ``CLK_PERIOD_PS``, which the grade's sign-off configurations
(``signoff/pra_bank_1000.toml`` and ``signoff/pra_top_1000.toml``) and its
make targets (``GRADE=1000``, ``flow/grade/``) set. Without it they give
1,066.67 ps, so the released levels rebuild unchanged.

Timed at 1,000 ps, release 1.1's layouts missed at two places only
(grade_timing_1). The request paths from ``req*_valid`` through the
lane's grant-place count into the ready register read -36.2 ps at the top
alone and -25.1 ps flat, and the bank's SS view gave a minimum period of
1,005.2 ps. Every boundary, bank, SRAM and crossing path met. Each level of
the grade is therefore release 1.1's routed layout with a timing ECO of
threshold swaps (``flow/lib/eco_timing.tcl``). Setup repair may replace a
cell only by one of the same footprint, in practice the same function at a
faster threshold, and may not touch the clock tree. No cell moves, no wire
changes, and the hold repair, scan chains and clock tree stay release
1.1's. The repair aims at +15 ps of setup slack at SS in func, for the few
ps that flat timing reads worse than a level alone. The bank's views are
written again from its ECO'd layout at the grade's period. Each grade
configuration has a ``[frozen]`` table on release 1.1's DEF that keeps
ports, pins, pin order, outline, clock tree and placement, with goals of no
cell added, removed or moved and no net rerouted.

The budgets of the top ports are absolute and do not change with the
period. At SS they leave about 490 ps behind a request pin and 540 ps
ahead of a grant pin. The bank budgets of the grade are given beside
release 1.x's in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Ports
     - Release 1.x
     - 1,000 MHz grade
     - Reason at the grade
   * - Inputs, max / min
     - 600 / 40 ps
     - 600 / 40 ps
     - the top keeps 600 ps for its launch and the corridor wire, and the
       bank 368 ps after the 32 ps uncertainty for its pin register
   * - Outputs, max / min
     - 600 / 0 ps
     - 600 / 0 ps
     - the bank keeps 368 ps for its output register, and the top 600 ps
       for the wire to its capturing register

The split is kept because the bank's pin paths are one register and a
short wire, and the top's side has room. At 1,000 ps, flat timing of
release 1.1's layouts reads the worst boundary setup path 128 ps clear
(bank status pins to the spine), and the worst probe, commit and result
paths 143 to 179 ps clear (grade_timing_1). The same set therefore holds in
every placement at both grades.

Six-bank derivative
===================

Product
-------

``pra_top_6bank`` is a smaller slice for a chip of its own. It carries
release 1.1's function at 937.5 MHz with six banks in place of eight, so it
holds 24 SRAMs, tracks 49,152 claims and offers six candidate ports to an
allocation. It is a product beside the released slice, not a change to it.
``rtl/`` stays frozen, and ``pra_top``, ``pra_bank``, the counter clear ECO
and the 1,000 MHz grade are built and signed off as before.

The six banks are release 1.1's ``pra_bank`` as signed off, used through
the same netlist, abstract, Liberty views and GDS, with the bank port
budgets of section 6.2. Only the top is synthesized and laid out again.
Its sources are made in the build folder by ``make six-bank-source``, which
copies ``rtl/``, applies the counter clear patch of release 1.1 and then
``derivative/six_bank/rtl.patch`` (section 10.3). The derivative's flow
(``derivative/six_bank/six_bank.mk``) runs the released top's stage scripts
with the settings in ``flow/pra_top_6bank/``.

The derivative is compared with the released slice in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``pra_top``
     - ``pra_top_6bank``
   * - Banks
     - 8
     - 6
   * - SRAMs
     - 32
     - 24
   * - Claims
     - 65,536
     - 49,152
   * - Candidates of an allocation
     - 8
     - 6
   * - Ports in a block
     - 16
     - 12
   * - Highest port of a range
     - 65,535
     - 49,151
   * - Top cells and flops after synthesis
     - 23,876 and 6,578
     - 20,860 and 5,714
   * - Die
     - 1,009.260 x 168.210 um (6.00:1)
     - 737.154 x 168.210 um (4.38:1)

Function at six banks
---------------------

The function is that of sections 2 and 3 with ``NUM_BANKS`` = 6. A port
belongs to bank ``p mod 6``, the range is configured in blocks of 12 ports,
and a port of the range is written ``p = 12 * (PORT_BASE + m) + 6 * q + b``.
The hashes, the half rule, the winner table and the bank pipeline do not
change. The masks are drawn in the eight-bank order, so a candidate of bank
``b`` with offset ``m`` and half ``q`` has the same bucket and fingerprint
as at eight banks, and only its port number differs. The rotation ranks the
banks from ``r mod 6``, where ``r`` is the request's 3-bit rotation hash
(section 2.1), so banks 0 and 1 are ranked first twice as often as banks 2
to 5 (section 10.4).

``PORT_BASE`` and ``PORT_BLOCKS`` keep their widths, and an enable is
refused when ``PORT_BASE + PORT_BLOCKS`` is above 4,096, as at eight banks.
A range therefore starts on a multiple of 12 and lies below port 49,152,
and the reset values (64 and 4,032) give ports 768 to 49,151.
``BANK_COUNT`` in the configuration unit follows ``NUM_BANKS`` and is 6, so
the register map holds six occupancy registers (0x10 to 0x15).

A release splits its 16-bit port into the block ``p / 12``, the half and
the bank. The quotient takes 13 bits (up to 5,461), and the range check is
made on the whole quotient before it is cut to the 12 bits of a block
offset. A release of any port from 49,152 to 65,535 therefore lies outside
every range and is answered not found without a probe. If the quotient
were cut first, it would lose 4,096 blocks and name the port 49,152 lower,
in the same bank and half. Port 50,000 with ``PORT_BASE`` 0 and
``PORT_BLOCKS`` 4,096 would then read as port 848 (block 70, half 1, bank
2) and free a live claim of that port (DR-46). The port formulas, the
release outcomes and the register map at six banks are given in the
Quzhou-PRA interface specification, sections 4 and 8.

RTL changes
-----------

``derivative/six_bank/rtl.patch`` changes two files of the patched copy.
``pra_top.v`` becomes ``pra_top_6bank.v``, whose module ``pra_top_6bank``
sets ``NUM_BANKS`` to 6. Every spine module takes the bank count from it.
``pra_hash.v`` gets a release port split of its own for six banks.

At eight banks the split costs no logic, because ``p / 16`` is a slice of
the port's wires. At six banks it is a division by 12 in the hash cycle
(edge 1 of section 3.1), on the path that forms the release bucket, and a
generic divider there left that path at -62 ps in synthesis. The patch
therefore takes ``p / 4`` from the wires and divides those 14 bits by 3 as
a multiply with the reciprocal, ``(p / 4) * 21,846 / 65,536``, which is
exact for every 14-bit value. The remainder ``p mod 12`` follows from the
two low bits of the quarter and of the quotient, and gives the half (a
remainder of 6 or more) and the bank. The range end
``PORT_BASE + PORT_BLOCKS`` is summed from the configuration registers
beside the split, so that the whole block is compared with it directly.
The released RTL subtracts the base from the block first and compares the
difference, which would put a subtractor behind the split. The offset of a
release in range is still taken from that difference.

With the split, the derivative's worst synthesis estimate is -22.6 ps, on
the release bucket path. The final layout meets setup at SS with +54.3 ps
placed (six_bank_place_1) and +86.1 ps routed (six_bank_route_2), on the
flow's own timing (section 10.5).

Write buffer drain
------------------

A decided request commits at most once, in one bank, so the two lanes
bring at most two commits per cycle to the slice. An allocation commits in
the bank of its available candidate of lowest rank (section 2.3), and at
60% occupancy that is mostly the bank ranked first. The rotation hash is
3 bits wide, and ``r mod 6`` ranks banks 0 and 1 first a second time for
draws 6 and 7. Banks 0 and 1 are therefore ranked first for 1/4 of the
requests each and banks 2 to 5 for 1/8 each. With allocations on both
lanes, banks 0 and 1 take up to about 1/2 commit per cycle and each of
their four SRAMs about 0.125, while banks 2 to 5 take up to 1/4, as every
bank does at eight banks. This skew is a known property of the derivative.
The probe load of a bank does not change, because an allocation probes
every bank. With both lanes allocating, a bank takes two probes per cycle,
one in each half, and each SRAM has a probe in about half of all cycles.

Each SRAM has its own drain (section 2.2). A record needs a read and a
write in two cycles without a probe of its SRAM, and a write dropped by a
probe needs a new read. If the SRAM is free of probes in a share ``f`` of
the cycles, taken as independent from cycle to cycle as they are for
random tuples, a drain waits ``1 / f`` cycles on average for a free cycle
to read in, and its write in the next cycle succeeds with the chance
``f``. A drain with records waiting therefore writes one record in
``(1 / f + 1) / f = (1 + f) / f^2`` cycles on average. The drain rates at
six banks are given in the following table, against the commits into bank
0 or 1.

.. list-table::
   :header-rows: 1
   :widths: 34 14 12 14 13 13

   * - Traffic at full lane rate
     - Probes of a bank per cycle
     - ``f``
     - Cycles per record
     - Drain of a bank per cycle
     - Commits into bank 0 or 1 per cycle
   * - Allocations on both lanes
     - 2
     - 0.50
     - 6.0
     - 0.67
     - up to 0.5
   * - Allocations and releases, 3:1
     - 1.58
     - 0.60
     - 4.4
     - 0.91
     - up to 0.5
   * - None, during an almost-full stop
     - 0
     - 1
     - 2.0
     - 2.00
     -

The four drains of banks 0 and 1 remove 0.67 records per cycle at
``f`` = 0.5, which is still above their 0.5 commits. A single drain per bank
would remove only 0.17 or 0.23 records per cycle, less than the commits,
and its buffer would grow without bound. A release probes only its own
bank, so releases leave the other banks more cycles without a probe than
allocations do.

In the worst case the drain of one SRAM writes nothing, because that SRAM
is probed in every cycle or in every second cycle and each write meets a
probe. Its records then stay in the buffer until the almost-full flag
stops issue, after which every drain writes one record every two cycles.
The flag and its reserve of 18 records (section 3.3) rest on at most two
commits per cycle into one bank, which holds at any bank count and any
skew, so the buffer cannot overflow at six banks either, and the bank RTL
asserts it. Six banks change only how often the flag stops issue.

The runs of ``make six-bank-bench`` that measure this are given in the
following table (DR-47). The release-heavy run preloads the slice to 60%
occupancy and then drives both lanes at full rate for 3,000 cycles with
90% releases and 3,000 cycles with 100% releases.

.. list-table::
   :header-rows: 1
   :widths: 30 44 26

   * - Run
     - Figure
     - Result
   * - workload
     - grants by bank, banks 0 to 5
     - 21.5, 23.1, 17.4, 13.1, 12.3 and 12.5%
   * - workload
     - almost-full stop cycles over the whole run
     - 681, against 12 at eight banks with the same seed
   * - workload
     - intake stop cycles in the measured window
     - 71
   * - workload
     - allocations per cycle in the measured window
     - 1.685, at least 1.5 required
   * - release_heavy, 90% releases
     - stop cycles
     - 0
   * - release_heavy, 100% releases
     - stop cycles
     - 0

The skew costs stop cycles but leaves the workload above its goal. The
write_buffer run's shaped allocations skip rotation draws 6 and 7 at six
banks, because its check assumes that commits spread evenly over the
banks.

Outline and spine
-----------------

The outline is solved from the bank outline and the spine, as the
following table shows. The height is that of the eight-bank strip.

.. list-table::
   :header-rows: 1
   :widths: 22 52 26

   * - Item
     - Arithmetic
     - Result
   * - Height
     - 14 + 140 + 14 = 168, rounded to 619 rows of 0.270 um inside a
       0.540 um core margin
     - 168.210 um
   * - Bank rows
     - 2 x 3 + 6 x 105.192 + 4 x 10
     - 677.152 um
   * - Spine
     - the spine's own cells at the 45% placement density after the clock
       tree, hold buffers and repair
     - 60 um
   * - Width
     - 677.152 + 60, rounded up to whole sites
     - 737.154 um
   * - South corridor
     - bank row at y = 14.064 um, snapped to a track
     - 14.064 um
   * - North corridor
     - 168.210 - (14.064 + 140.000)
     - 14.146 um
   * - Channels
     - as placed, two on each side
     - 10.008 um

The die is 737.154 x 168.210 um (4.38:1, 123,997 um2), of which the banks
take 88,361 um2. The placed top holds 92,781 um2 of design area with the
six banks. The columns as placed are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Column
     - x from (um)
     - x to (um)
   * - West margin
     - 0
     - 3.024
   * - ``bank[0]``
     - 3.024
     - 108.216
   * - ``bank[1]``
     - 118.224
     - 223.416
   * - ``bank[2]``
     - 233.424
     - 338.616
   * - Spine
     - 338.616
     - 398.592
   * - ``bank[5]``, mirrored
     - 398.592
     - 503.784
   * - ``bank[4]``, mirrored
     - 513.792
     - 618.984
   * - ``bank[3]``, mirrored
     - 628.992
     - 734.184
   * - East margin
     - 734.184
     - 737.154

Banks 0 to 2 stand west of the spine from the west end inwards, unflipped,
and banks 3 to 5 east of it from the east end inwards, mirrored (MY), as
banks 0 to 3 and 4 to 7 do on the strip. Scan chains 0 to 3 therefore enter
bank 0 beside the west pins, run east to bank 2, jump once to bank 3 at
the east end and leave bank 5 beside the spine, and lane 0 stays the outer
probe lane of every bank. The channels and end margins keep their soft
blockages, and the corridors beside the banks their 10% density cap.

The outline is not 6:1. Six banks in a 6:1 strip would fill 1,008 x 168
um with a spine of about 331 um, placed under 10% and leaving about
55,000 um2 unused. The derivative is built for a chip slot of its own, so
its width is that of its bank rows and spine, and the released slice keeps
its strip (DR-48).

The spine is sized so that its own cells, once the clock tree, the hold
buffers and the repair have been added, stand at the flow's placement
target of 45%, with no global-route overflow in any corridor region. The
count takes the spine's cells and the taps inside it over the whole die
height. The released spine is no guide, because it takes the width that
the 6:1 strip leaves and holds its cells at 33%, and at that density the
derivative's spine would be about 82 um wide (DR-50).

The plan's first cut of 60 um placed the spine's cells at 39.2%
(six_bank_place_1). Sized on those placed cells alone, 3,951 / 0.45 /
168.210 gives 52.2 um, and a 52 um spine placed them at 41.7%
(six_bank_place_2). After the route the 52 um spine stood at 50.1%. Its
clock tree took 17,753 um of wire, and hold repair needed 4,855 buffers,
8.21% of the top's cell area against the limit of under 8%, with +4.87 ps
of setup at SS (six_bank_route_1). Sign-off timing of that layout read
+4.77 ps of setup and +0.99 ps of hold, the latter at the scan inputs of
bank 0, and an ECO of four buffers there raised the worst hold to
+11.5 ps. The 60 um spine stands at 44.6%
routed, with 3,069 hold buffers (5.15%) and +86.1 ps (six_bank_route_2),
so the first cut is kept. The two widths are compared in the following
table, with the flow's own timing (DR-49).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 60 um, as built
     - 52 um
   * - Spine as built
     - 59.976 um
     - 52.008 um
   * - Die
     - 737.154 x 168.210 um
     - 729.162 x 168.210 um
   * - Spine cells and taps, placed
     - 3,951 of 10,089 um2 (39.2%)
     - 3,650 of 8,748 um2 (41.7%)
   * - Top cells outside the spine, placed
     - 469 um2
     - 708 um2
   * - Spine cells and taps, routed
     - 4,501 um2 (44.6%)
     - 4,385 um2 (50.1%)
   * - Top cells outside the spine, routed
     - 580 um2
     - 915 um2
   * - Clock tree of the spine
     - 12,990 um of wire, latency 349.5 to 358.8 ps
     - 17,753 um of wire
   * - Hold buffers
     - 3,069, 5.15% of 4,804.4 um2
     - 4,855, 8.21% of 5,030.7 um2
   * - Setup slack at SS, placed
     - +54.3 ps
     - +61.2 ps
   * - Setup slack at SS, routed
     - +86.1 ps
     - +4.87 ps
   * - Global-route overflow
     - none in 15 corridor regions
     - none
   * - Runs
     - six_bank_place_1, six_bank_route_2
     - six_bank_place_2, six_bank_route_1

The worst setup path of each group in the placed final layout is given in
the following table (``reports/5_place.paths.rpt``).

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Group
     - Slack, SS
     - Worst path
   * - Spine registers
     - +54.3 ps
     - ``u_config.hold_event`` to ``u_config.holds[31]``
   * - Request ports to registers
     - +195.4 ps
     - ``req1_valid`` to ``u_intake_1.ready``
   * - Scan ports
     - +221.7 ps
     - ``bank[5]`` ``scan_out[2]`` to the pin ``scan_out[2]``
   * - Far bank to spine
     - +257.5 ps
     - ``almost_full`` of ``bank[3]`` to ``u_status.full_seen[3]``
   * - Registers to grant ports
     - +320.2 ps
     - ``u_core_reset_sync.stage_2`` to ``gnt1_valid``
   * - Spine to far bank
     - +338.5 ps
     - ``u_issue.probe_bucket_0[34]`` to ``probe_bucket_0[4]`` of
       ``bank[3]``
   * - Ring ports
     - +1,894.5 ps
     - ``ring_in_frame`` to ``u_ring_node.symbol_index[3]``

Pins and corridors
------------------

The pins keep the strip's plan of section 5.3 about the middle of the
narrower die. ``clk`` enters at x = 368.6 um, the middle of the spine,
with ``rst_n`` and ``scan_clk`` 0.5 um on either side. The request pins lie
25 um on each side of ``clk`` on the north edge, and the grant pins 25 um
on each side of the middle on the south edge (x = 342.7 to 394.4 um).
Both groups therefore lie over the spine and well inside the middle thirds
of their edges (x = 245.7 to 491.4 um). The ring and ``slice_id`` pins face
the south corridor and the test pins the north corridor at the west edge,
as on the strip.

The corridors keep their 14 um and their 509 tracks on M4 and M6 (section
5.4). At the spine edge the buses of three banks meet in each corridor
half, and the count of wires against tracks there is given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Signals
     - North, west
     - North, east
     - South, west
     - South, east
   * - Probes, 3 x 55
     - 165
     - 165
     -
     -
   * - ``rst`` and ``clear_start``, 3 x 2
     - 6
     - 6
     -
     -
   * - Clock trunk, up to three shielded segments
     - 7
     - 7
     -
     -
   * - Chains 0 to 3, back from bank 5 or across to bank 3
     - 4
     - 4
     -
     -
   * - Chains 4 and 5, in and out
     - 4
     -
     -
     -
   * - ``scan_en`` and ``test_mode``
     - 2
     - 2
     -
     -
   * - Commits, results and flags, 3 x 34
     -
     -
     - 102
     - 102
   * - Ring and ``slice_id``
     -
     -
     - 24
     -
   * - Tracks used
     - 188
     - 184
     - 126
     - 102
   * - Share of 509 tracks
     - 37%
     - 36%
     - 25%
     - 20%

The trunk row keeps the strip's allowance of three segments, which a side
of three trunk buffers cannot exceed. With the strip's 14 um corridors the
busiest corridor half uses 37% of its tracks, against 48% on the strip.

Clock trunk
-----------

The clock tree is that of section 4.2 with three trunk stages a side. The
root sits in the spine beside the clock mux, one BUFx16f stands in the
north corridor above each bank's ``clk`` pin, chained outwards, and a tap
buffer feeds each pin. The trunk runs on M6 and M7 at twice the width and
is balanced at SS with delay cells, ahead of each tap to 10 ps between
bank pins and ahead of the spine's root to the mean arrival at the bank
flops. The farthest bank's middle lies 313 um from the middle of the
spine, against 449 um on the strip. The arrivals at SS at the clock tree
stage, on placement estimates, are given in the following table beside
those of the released top at the same stage (top_cts_1).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sinks
     - ``pra_top_6bank``
     - ``pra_top`` (top_cts_1)
   * - Bank ``clk`` pins
     - 243 to 248 ps
     - 294 to 300 ps
   * - Bank flops (Liberty)
     - 449 to 492 ps
     - 499 to 544 ps
   * - Spine flops
     - 484 to 493 ps, 488 ps mean
     - 534 to 553 ps
   * - Request and grant port registers
     - 485 to 491 ps, -3 to +3 ps off the spine mean
     - -4.5 to +9.6 ps off the mean
   * - Ring flops, on ``ring_clk``
     - 711 ps
     -

The latest ``clk`` sink lies about 100 ps inside the insertion limit of
595 ps, and the port registers lie inside the 30 ps of the mean arrival
that their budgets allow. The ring flops are on ``ring_clk``, outside that
limit. The routed arrivals are given in the Quzhou-PRA integration notes,
section Six-bank derivative, and the skew shares of section 4.2 are read
in flat timing.

Power grid
----------

The grid is that of the strip (section 5.5), with M7 pairs every 5.4 um and
M8 pairs every 10 um. The bumps keep the strip's grid from the west edge,
so a chip can carry the eight-bank slice's bump pattern over to the
derivative. The columns stand at ``x = 29 + 50i`` um as far as the die
reaches with the VSS strap 3 um east of a column, which gives i = 0 to 14
(up to 729 um). The rows stand at y = 34, 84 and 134 um, and a bump
carries VDD where ``i + j`` is even, so there are 45 bumps, 23 of VDD and
22 of VSS.

The static drop limit keeps the strip's split, 2% at the top and 1% in a
bank, within 3% per rail. The bank is reused as signed off, so its share is
the 0.21% of section 9.6. On the 737 um die, columns about the middle
(``x = 43 + 50i`` um) left a drop of 1.91% on VDD and 1.78% on VSS at
placement, and the strip's grid gives 1.19% and 1.39% (six_bank_place_4).
These figures come from the flow's own static analysis with 6 mW per SRAM
and are estimates. The sign-off command measures the drop of the routed
top at the workload's power: 1.85% on VDD and 1.57% on VSS
(six_bank_signoff_2), an estimate as well.

Sign-off configuration
----------------------

The derivative is signed off by ``signoff/pra_top_6bank.toml``. It includes
the slice top's locked limits (``signoff/pra_top.limits.toml``), so the
clocks, port budgets, routing layers, cell ceiling, 2% drop limit and the
goal of 1.5 allocations per cycle hold as for ``pra_top``. It repeats the
top's settings with the derivative's design file, its synthesized netlist,
its routed layout and GDS, the released bank's views as a macro and the
feed points of its own bumps. The sign-off command's bench runs the twelve
runs of the design file on the build folder's copies of the testbench and
reference model, patched for six banks. Release 1.0's planted faults are
carried into the patched RTL, and the derivative's own four faults
(``tests/faults/six_bank``) are planted in the patched copy. The outline
goal is ``die_area_um2`` at most 124,000 um2, from the 737.154 x 168.210 um
(123,997 um2) as built, which is stricter than the 170,000 um2 of the
locked limits.

The configuration times three modes: func, shift and capture (section 4.1
and the Quzhou-PRA integration notes, section Capture). In capture
(``test_mode`` = 1, ``scan_en`` = 0) both clock muxes pass ``scan_clk``, so
every flop loads its functional input on it, the ring domain's included.
The crossings between ``clk`` and ``ring_clk``, which are asynchronous in
func, are then single-cycle paths on one clock and are timed (DR-51).
Every port takes the shift budgets in capture. Flat timing of the top with
the six banks covers capture at SS and FF as well, for the paths across
the banks' edges.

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

An allocation's half depends on what the other lane issues in the same
cycle. On an idle pipeline a request issues in the second cycle after its
transfer, so the half follows from the two lanes' requests of that cycle.
Holds and almost-full stops can move the issue cycle, and then a testbench can
only check that a granted port is one of the 16 ports formed by the request's
eight block offsets with either half (12 ports and six offsets at six banks),
and that two allocations issued together take opposite halves.

An allocation candidate is skipped when its bucket has a commit in the last
four cycles or when its bucket is full. An allocation can therefore be refused
while some of its ports are free. Neither case grants a claimed port.

A core reset erases all claims, and so does an enable after a write of the key
or the port range. The session table engine must treat all grants received
before a core reset as void, and must drop every session of the slice before
it enables the slice after such a write. Grants carry no epoch, so the slice
cannot tell a stale release from a current one. After a core reset the slice
comes up enabled with the reset key and range, so the ring master must watch
``RESET_SEEN`` and write its configuration again. Ring frames carry no check
symbol, so a corrupted symbol is not detected. The counters can lag their
events by a few cycles and wrap at 2^32. The SRAM timing and power rest on the
abstract model's typical view and are estimates.
