====================================
Quzhou-PRA interface specification
====================================

.. sectnum::
   :suffix: .

Slice at its ports
==================

A Quzhou-PRA slice takes allocate and release requests on two request lanes and
answers each with one grant on the grant link of the same lane. An allocation
names a public address index, a destination address and port, a protocol and a
seed, and is granted one public port of the slice's range or refused. A release
names the public port to free. Configuration and counters are reached over a
daisy-chained register ring. The lanes, the grant links and the registers run
on the core clock ``clk``, the ring on ``ring_clk``.

A transfer on a lane or a grant link takes place at a rising edge of ``clk`` at
which valid and ready are both high. ``req*_ready`` is a register output and
does not depend on ``req*_valid``. Once ``gnt*_valid`` is high, the slice holds
it and ``gnt*_data`` until the grant transfers.

Top ports
=========

The ports of ``pra_top`` are listed in the following table. No other port name
starts with ``req``, ``gnt``, ``ring_in_`` or ``ring_out_``.

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 16 14 39

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - north, middle
     - core clock, 937.5 MHz
   * - ``rst_n``
     - in
     - 1
     - asynchronous assert
     - north, middle
     - core reset, active low
   * - ``scan_clk``
     - in
     - 1
     -
     - north, beside ``clk``
     - scan shift clock, 100 MHz
   * - ``req0_valid``, ``req1_valid``
     - in
     - 1
     - ``clk``
     - north, middle third
     - request on lane 0 or 1 is valid
   * - ``req0_ready``, ``req1_ready``
     - out
     - 1
     - ``clk``
     - north, middle third
     - lane takes a request at this edge
   * - ``req0_data``, ``req1_data``
     - in
     - 128
     - ``clk``
     - north, middle third
     - request, section 3.1
   * - ``gnt0_valid``, ``gnt1_valid``
     - out
     - 1
     - ``clk``
     - south, middle third
     - grant on link 0 or 1 is valid
   * - ``gnt0_ready``, ``gnt1_ready``
     - in
     - 1
     - ``clk``
     - south, middle third
     - session table engine takes the grant
   * - ``gnt0_data``, ``gnt1_data``
     - out
     - 64
     - ``clk``
     - south, middle third
     - grant, section 3.2
   * - ``ring_clk``
     - in
     - 1
     -
     - west
     - ring clock, 200 MHz
   * - ``ring_rst_n``
     - in
     - 1
     - asynchronous assert
     - west
     - ring reset, active low
   * - ``ring_in_data``
     - in
     - 8
     - ``ring_clk``
     - west
     - symbol data from the previous slice
   * - ``ring_in_frame``
     - in
     - 1
     - ``ring_clk``
     - west
     - symbol frame bit from the previous slice
   * - ``ring_out_data``
     - out
     - 8
     - ``ring_clk``
     - west
     - symbol data to the next slice
   * - ``ring_out_frame``
     - out
     - 1
     - ``ring_clk``
     - west
     - symbol frame bit to the next slice
   * - ``slice_id``
     - in
     - 4
     - static
     - west
     - ring address of this slice
   * - ``test_mode``
     - in
     - 1
     - static
     - west
     - 1 selects ``scan_clk`` for all flops and SRAMs
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - west
     - shift enable, also opens the clock gates
   * - ``scan_in``
     - in
     - 6
     - ``scan_clk``
     - west
     - scan chain inputs
   * - ``scan_out``
     - out
     - 6
     - ``scan_clk``
     - west
     - scan chain outputs

Chains 0 to 3 run through the same chain of each bank from bank 0 to bank 7,
chain 4 holds the spine's core-domain flops and chain 5 the ring-domain flops.

Requests and grants
===================

Request format
--------------

The fields of ``req*_data`` are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - 1:0
     - opcode: 0 allocate, 1 release, 2 and 3 reserved (answered rejected)
   * - 15:2
     - reserved, ignored
   * - 31:16
     - tag, returned in the grant
   * - 39:32
     - public address index
   * - 47:40
     - protocol, carried to the grant and not hashed
   * - 79:48
     - destination address
   * - 95:80
     - destination port
   * - 111:96
     - seed
   * - 127:112
     - public port to free (release only, ignored for an allocation)

Grant format and status
-----------------------

The fields of ``gnt*_data`` are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - 2:0
     - status, table below
   * - 15:3
     - zero
   * - 31:16
     - tag of the request
   * - 39:32
     - public address index of the request
   * - 47:40
     - protocol of the request
   * - 63:48
     - public port, as given in the table below

The status codes and the port each one returns are given in the following
table. Codes 5 to 7 are not used.

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Code
     - Status
     - Port field
   * - 0
     - granted
     - the granted port
   * - 1
     - refused
     - 0
   * - 2
     - released
     - the request's port
   * - 3
     - not found
     - the request's port
   * - 4
     - rejected
     - the request's port for a release, 0 for an allocation and for a
       reserved opcode

Transfers, order and latency
----------------------------

Every request that transfers gets exactly one grant, on the link of its own
lane (lane 0 on ``gnt0``, lane 1 on ``gnt1``), in request order per lane. The
only exception is a core reset, section 9.1. With an idle slice and
``gnt*_ready`` high, the grant transfers at the eighth rising edge after the
request, and at the latest at the tenth. Outside resets, clears and enable
sequences, a lane with ``gnt*_ready`` held high takes one request in each cycle
in which no hold of section 5.1 applies. ``gnt*_ready`` low never stalls the
pipeline. It stops intake once the lane's grant queue of at least 10 places is
taken.

A request is decided at the seventh edge after its transfer, or later when it
waits in the skid register or is held at issue. With ``gnt*_ready`` held high,
a grant transfers at the edge after its decision, so the grant transfer order
is the decision order, with lane 0 before lane 1 within one edge. With grants
queued, the decision of a request lies between its transfer edge plus 7 and its
grant transfer edge minus 1, and the order of two requests of different lanes
whose intervals overlap is free.

Port space and hashes
=====================

Port range
----------

The port range is set by two registers, ``PORT_BASE`` (12 bits, first block)
and ``PORT_BLOCKS`` (13 bits, number of blocks, 1 to 4,096). With ``NB`` banks
(8) a block is ``2 * NB`` consecutive ports, and the slice allocates ports
``2 * NB * PORT_BASE`` to ``2 * NB * (PORT_BASE + PORT_BLOCKS) - 1``. The reset
values, 64 and 4,032, give ports 1,024 to 65,535. A port of the range is
written as follows::

    p = 2*NB*(PORT_BASE + m) + NB*q + b       (16*(PORT_BASE + m) + 8*q + b with NB = 8)
    b = p mod NB                                bank
    q = (p / NB) mod 2                          half
    m = p / (2*NB) - PORT_BASE                  block offset, 0 to PORT_BLOCKS - 1

Hash inputs
-----------

The hashes read three vectors, built as follows from the request, the 64-bit
key ``KEY = {KEY_HI, KEY_LO}`` and the port (m, q, b)::

    V = {8'h00, dst_port[15:0], dst_addr[31:0], addr_index[7:0]} ^ KEY     64 bits
    S = {V, seed[15:0]}                                                      80 bits
    P = {m[11:0], q, b[2:0]}                                                 16 bits

So ``V[7:0]`` is the address index XOR ``KEY[7:0]``, ``V[63:56]`` equals
``KEY[63:56]``, and ``S[15:0]`` is the seed. ``P`` keeps a 3-bit bank field for
all values of ``NB``.

Mask generator
--------------

Each hash output bit is the parity of its input vector ANDed with a constant
mask. The masks are drawn from one xorshift64 generator, with all arithmetic
modulo 2^64::

    x = 64'h9E3779B97F4A7C15
    next():  x = x ^ (x << 13);  x = x ^ (x >> 7);  x = x ^ (x << 17);  return x

The draw order is given in the following table. It is the same for all
values of ``NB``, always as for eight banks, and takes 246 draws. A two-draw
mask is ``{n1[15:0], n2[63:0]}``, where ``n1`` is the first of its two draws.

.. list-table::
   :header-rows: 1
   :widths: 8 36 16 20 20

   * - Step
     - Masks, in order
     - Draws each
     - Width
     - Over
   * - 1
     - ``GMASK[b][i]``, b = 0 to 7 outer, i = 0 to 11 inner
     - 2
     - 80 bits
     - ``S``
   * - 2
     - ``RMASK[i]``, i = 0 to 2
     - 2
     - 80 bits
     - ``S``
   * - 3
     - ``BMASK[i]``, i = 0 to 8
     - 1
     - 64 bits
     - ``V``
   * - 4
     - ``FMASK[i]``, i = 0 to 14
     - 1
     - 64 bits
     - ``V``
   * - 5
     - ``PBMASK[i]``, i = 0 to 8
     - 1
     - bits 15:0 of the draw
     - ``P``
   * - 6
     - ``PFMASK[i]``, i = 0 to 14
     - 1
     - bits 15:0 of the draw
     - ``P``

Hash outputs and candidates
---------------------------

With ``par()`` the XOR of all bits of its argument, the outputs for a port
(m, q, b) of a request are::

    hrow[i] = par(V & BMASK[i]) ^ par(P & PBMASK[i])       i = 0 to 8
    bucket  = {hrow[8], q, hrow[7:0]}                        SRAM select {hrow[8], q}, row hrow[7:0]
    fp[i]   = par(V & FMASK[i]) ^ par(P & PFMASK[i])         i = 0 to 14

The candidate of bank ``b`` for an allocation is found as follows::

    g[i]  = par(S & GMASK[b][i])                             i = 0 to 11
    k     = smallest k with 2^k >= PORT_BLOCKS               (k = 0 for PORT_BLOCKS = 1)
    graw  = g mod 2^k
    m     = graw                   if graw <  PORT_BLOCKS
            graw - 2^(k-1)         if graw >= PORT_BLOCKS     (bit k-1 cleared)
    port  = 16*(PORT_BASE + m) + 8*q + b

The block offset does not depend on the half, so each bank offers two ports, one
per half. The candidate order is set by a rotation::

    r[i]    = par(S & RMASK[i])                              i = 0 to 2
    rank(b) = (b - (r mod NB)) mod NB                        lowest rank wins

All candidates of one allocation take the same half. Lane 0 takes
``q = t`` and lane 1 ``q = not t``, where ``t`` is a flop that toggles in each
core cycle from 0 at reset and is sampled in the request's issue cycle. A
testbench cannot predict ``t``, so it checks that a granted port is one of the
16 ports of the request's eight block offsets with either half. For the same
``m`` and ``b``, ``hrow[i]`` for ``q = 1`` is ``hrow[i]`` for ``q = 0`` XOR bit
3 of ``PBMASK[i]``, and ``fp[i]`` likewise with ``PFMASK[i]``, so the spine
computes both halves in the hash stage and picks one at issue.

Release probe
-------------

A release takes its port ``p`` from the request and computes
``b = p mod 8``, ``q = (p >> 3) & 1`` and the block ``p >> 4``. When the block
is below ``PORT_BASE`` or ``m = (p >> 4) - PORT_BASE`` is ``PORT_BLOCKS`` or
more, the port is outside the range and the release is answered not found
without a probe. Otherwise it probes bank ``b`` with the bucket and fingerprint
of (m, q, b) and its own ``V``. The seed is not used.

Check values
------------

The following values check an implementation of the generator and the masks
(hexadecimal, most significant digit first).

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Value
     - Hex
   * - First ``next()``
     - ``DC1B77AE0BF34DAD``
   * - Second ``next()``
     - ``64F0EEB9026E6076``
   * - Draw 246, the last
     - ``C01D77809EF4F1D4``
   * - ``GMASK[0][0]``
     - ``4DAD64F0EEB9026E6076``
   * - ``GMASK[7][11]``
     - ``68B7A87BDEA4D9832DA6``
   * - ``RMASK[0]``
     - ``827D59E1B682E1CBD639``
   * - ``BMASK[0]``
     - ``498E468DBB57F3C3``
   * - ``FMASK[0]``
     - ``01EA4C72979CE7EF``
   * - ``PBMASK[0]``, ``PFMASK[0]``, ``PFMASK[14]``
     - ``AE72``, ``88B6``, ``F1D4``

The worked example below uses the reset configuration (``KEY`` =
``5A17C3E9_0F1E2D3C``, ``PORT_BASE`` = 64, ``PORT_BLOCKS`` = 4,032) and an
allocation with address index ``05``, destination ``C6336407`` port 443
(``01BB``) and seed ``1234``. Then ``V`` = ``5A16782F3C7A2A39``,
``S`` = ``5A16782F3C7A2A391234`` and ``r`` = 1, so bank 1 has rank 0. The
candidates are given in the following table (ports in decimal, the rest in
hexadecimal).

.. list-table::
   :header-rows: 1
   :widths: 7 7 8 8 12 10 10 12 10 10

   * - Bank
     - Rank
     - g
     - m
     - Port, q = 0
     - Bucket
     - FP
     - Port, q = 1
     - Bucket
     - FP
   * - 0
     - 7
     - D4E
     - D4E
     - 55,520
     - 25B
     - 6F33
     - 55,528
     - 3F5
     - 6657
   * - 1
     - 0
     - 0F2
     - 0F2
     - 4,897
     - 0E7
     - 6330
     - 4,905
     - 149
     - 6A54
   * - 2
     - 1
     - EDB
     - EDB
     - 61,874
     - 0D4
     - 1CA0
     - 61,882
     - 17A
     - 15C4
   * - 3
     - 2
     - 02C
     - 02C
     - 1,731
     - 024
     - 119E
     - 1,739
     - 18A
     - 18FA
   * - 4
     - 3
     - ECB
     - ECB
     - 61,620
     - 28B
     - 0748
     - 61,628
     - 325
     - 0E2C
   * - 5
     - 4
     - 8DB
     - 8DB
     - 37,301
     - 2EE
     - 6EF0
     - 37,309
     - 340
     - 6794
   * - 6
     - 5
     - 8BE
     - 8BE
     - 36,838
     - 203
     - 4FD6
     - 36,846
     - 3AD
     - 46B2
   * - 7
     - 6
     - D6C
     - D6C
     - 56,007
     - 266
     - 310E
     - 56,015
     - 3C8
     - 386A

A release of port 2,637 with the same tuple probes bank 5 with q = 1 and
m = 100, bucket ``3C8`` and fingerprint ``3B69``. The fold of ``g`` into the
range is checked by the following table.

.. list-table::
   :header-rows: 1
   :widths: 25 15 30 30

   * - ``PORT_BLOCKS``
     - k
     - g
     - m
   * - 1
     - 0
     - any
     - 0
   * - 96
     - 7
     - ``7FF``
     - 63
   * - 96
     - 7
     - ``ABC``
     - 60
   * - 4,032
     - 12
     - ``FFF``
     - 2,047
   * - 4,032
     - 12
     - ``ABC``
     - 2,748
   * - 4,096
     - 12
     - ``FFF``
     - 4,095

Decision rules
==============

Issue
-----

The issue stage takes at most one request from the head of each lane in a
cycle, and acts as follows.

* A request that issues while ``ENABLE`` is 0, or that carries opcode 2 or 3,
  is rejected without a probe.
* An allocation probes each bank with its candidate for its half.
* A release in range probes its port's bank. A release outside the range is
  answered not found without a probe.
* When a release and an allocation candidate of the other lane need different
  rows of one SRAM, the candidate is not probed, is unavailable and is counted
  in ``DROPPED_CANDIDATES``.
* When two releases need different rows of one SRAM, lane 0's release issues.
  In the next cycle lane 1's release issues alone and lane 0 issues nothing.
  Both lanes then go on.
* When both lanes need the same row of one SRAM, both probes go.
* While any bank's almost-full flag is set, neither lane issues.

Requests that are not probed still pass through the pipeline, so grants stay in
order and keep their latency.

Allocation
----------

Lane 0 is decided first and lane 1 second within one cycle. A winner table
holds the commits (claims and frees) of the last four cycles, and lane 0's
commit of the same cycle counts as the youngest entry for lane 1. A candidate
is available when all of the following hold:

* it was probed,
* its bucket has a free slot,
* no valid entry of its bucket carries its fingerprint,
* no winner-table entry has its bank and bucket.

The available candidate of lowest rank is granted and claimed in the lowest free
slot of its bucket. With no available candidate the allocation is refused.

Release
-------

The youngest winner-table entry with the release's bank, bucket and fingerprint
decides first. A claim entry gives released, and the release frees that entry's
slot. A free entry gives not found. Without such an entry, the probe decides. A
valid entry with the release's fingerprint gives released and is freed, and
otherwise the release is not found.

Counters
--------

The counters count the events given in the following table. Each counts per
lane, so it can rise by 2 in a cycle.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Counter
     - Event
   * - ``GRANTS``
     - status granted
   * - ``REFUSALS``
     - status refused
   * - ``RELEASES``
     - status released
   * - ``RELEASES_NOT_FOUND``
     - status not found, in range or not
   * - ``DROPPED_CANDIDATES``
     - allocation candidate made unavailable by an SRAM conflict
   * - ``REJECTS``
     - status rejected
   * - ``OCCUPANCY_b``
     - plus 1 for a claim in bank b, minus 1 for a free in bank b

Counters can lag their events by a few core cycles. A ring read that starts
after the last grant of a test has transferred sees all events of that test.

Where requests meet
===================

Apart from candidates that are skipped, each outcome is that of the requests
executed one at a time in decision order, lane 0 before lane 1 within a cycle.
A candidate is skipped when its bucket has a commit in the last four cycles,
when its bucket is full, or when a release of the other lane takes its SRAM.
Skipping only moves an allocation to a candidate of higher rank or refuses it,
and never grants a claimed port. A decision that commits nothing (refused, not
found or rejected) has no effect on later requests. In the tables below a tuple
is the public address index with the destination address and port, and "same
cycle" means issued in the same cycle.

Same cycle, one tuple
---------------------

The four combinations of allocation and release on one tuple in one cycle have
the outcomes given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Lane 0
     - Lane 1
     - Outcome
   * - allocate
     - allocate
     - The two take opposite halves, so they are never granted the same port.
       Each is decided as if alone.
   * - allocate
     - release of ``p``
     - When lane 0's candidate in ``p``'s bank is ``p`` itself, it is read as
       claimed if ``p`` is claimed, and lane 1 releases ``p``. If ``p`` is not
       claimed and lane 0 wins with it, lane 1 finds that claim in the table
       and releases it. When the candidate shares ``p``'s SRAM with another row,
       it is dropped and counted. Otherwise the two do not interact.
   * - release of ``p``
     - allocate
     - Lane 0 is released if ``p`` is claimed and not found otherwise. When it
       is released, lane 1's candidates in ``p``'s bucket are unavailable, so
       lane 1 does not receive ``p`` in this cycle. When lane 0 is not found, a
       lane 1 candidate equal to ``p`` can be granted. A lane 1 candidate that
       shares ``p``'s SRAM with another row is dropped and counted.
   * - release of ``p``
     - release of ``p``
     - One read serves both. If ``p`` is claimed, lane 0 is released and lane 1
       not found. Otherwise both are not found.

Same cycle, one bucket or one SRAM
----------------------------------

Requests of different tuples that meet on one bucket or one SRAM in one cycle
have the outcomes given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Meeting
     - Outcome
   * - Two allocations, any bank
     - cannot meet on one SRAM, because of the halves
   * - Release and allocation candidate, same bucket
     - one read serves both. If the release is lane 0's and is released, the
       lane 1 candidate is unavailable. Otherwise each is decided on its own
       result, and lane 1 also sees lane 0's decision through the table.
   * - Release and allocation candidate, same SRAM, different rows
     - the candidate is dropped and counted, the release goes ahead
   * - Two releases, same bucket
     - one read serves both, each is decided on its own fingerprint
   * - Two releases, same SRAM, different rows
     - lane 0's release goes first and lane 1's one cycle later. Both lanes
       hold their next request for that cycle. The outcomes are those of lane
       1's release decided one cycle after lane 0's.

Two commits of one cycle do not target the same slot. An allocation claims a
free slot, a release frees a valid one, and a lane 1 allocation does not commit
to the bucket of lane 0's commit.

Across cycles
-------------

Decisions in different cycles have the outcomes given in the following table,
for a commit D (a claim or a free) decided at edge ``e``.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Request decided at ``e + 1`` to ``e + 4``
     - sees D through the winner table. An allocation candidate in D's bucket is
       unavailable. A release of D's tuple and port is released if D was a
       claim and not found if D was a free.
   * - Request decided at ``e + 5`` or later
     - sees D through the bank, and candidates in D's bucket are available
       again
   * - Release after the grant of its port
     - released, however soon after the grant
   * - Release decided before the allocation that grants its port
     - not found
   * - Second release of one claim, same lane or the other, any distance
     - not found, and ``OCCUPANCY_b`` falls only once
   * - Allocation of a tuple that already holds port ``p``
     - ``p`` reads as claimed and is not granted again
   * - Same tuple on two protocols
     - one port space. The second allocation is never granted the first's
       port.

Configuration, enable and clear
===============================

The slice comes out of a core reset enabled, with the reset values of the key
and the port range, and clears its SRAMs. The key and the range can be written
only while the slice is disabled. The cases that meet a configuration change
are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - ``ENABLE`` written 0 in mid-traffic
     - takes effect at once. The lanes stay ready. Requests issued before the
       change are served as usual, all later ones are rejected. Per lane the
       change falls between two requests, and which two is free.
   * - Requests while disabled
     - taken and rejected in order, without a probe. Only ``REJECTS`` counts
       them.
   * - Key or range written while enabled or during a sequence
     - refused (ring status 0x02). Nothing changes, so live claims keep their
       buckets.
   * - Key or range written while disabled
     - done (0x01). The next enable erases all claims.
   * - ``ENABLE`` written 1 while disabled, range valid
     - done (0x01), and the enable sequence starts, described below
   * - ``ENABLE`` written 1 with ``PORT_BLOCKS`` = 0 or ``PORT_BASE +
       PORT_BLOCKS`` above 4,096
     - refused (0x02), nothing changes
   * - ``ENABLE`` written 1 while enabled
     - done (0x01), nothing changes
   * - ``CTRL`` written while ``BUSY`` is 1
     - refused (0x02), nothing changes
   * - Enable while grants are queued
     - the sequence waits until all grants have transferred, for as long as
       ``gnt*_ready`` stays low
   * - Requests during a clear
     - not taken, ``req*_ready`` is low

The enable sequence runs as follows. ``CTRL`` reads ``BUSY`` = 1 and
``ENABLE`` = 0 from the write until the end.

#. Both lanes are held not ready within a few core cycles of the write.
#. The spine waits until no request is in the skid registers or the pipeline,
   the write buffers and commit registers of all banks are empty, and both
   grant queues are empty with all grants transferred.
#. All banks clear their SRAMs, 256 cycles and a few.
#. ``ENABLE`` becomes 1, ``BUSY`` 0 and all ``OCCUPANCY_b`` registers 0, and
   the lanes open. The other counters keep their values.

All grants of claims that the clear erases transfer before the clear starts,
and no request taken after the sequence sees a claim made before it.

Register ring
=============

Symbols and frames
------------------

The ring carries one 9-bit symbol per ``ring_clk`` cycle, the frame bit on
``ring_*_frame`` and 8 data bits on ``ring_*_data``. A symbol with frame 0 is
idle. A frame is exactly 19 symbols with frame 1, and frames are separated by at
least one idle symbol. The first symbol with frame 1 after an idle one is the
header. Each slice registers each incoming symbol and sends it on from an
output register, so a symbol sampled on ``ring_in_*`` at edge ``k`` is sampled
on ``ring_out_*`` at edge ``k + 2``. A chain of 16 slices adds 32 ring cycles.
The symbols of a frame are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Symbol
     - Sent by the master
     - Returned by the addressed slice
   * - 0
     - header: bits 7:4 slice id, bit 3 write (1) or read (0), bits 2:0 zero
     - unchanged
   * - 1
     - register address
     - unchanged
   * - 2 to 5
     - write data, bits 7:0 first, 0 for a read
     - unchanged
   * - 6 to 13
     - wait symbols, 0x00
     - unchanged
   * - 14
     - status placeholder, 0x00
     - status
   * - 15 to 18
     - read data placeholders, 0x00
     - read data, bits 7:0 first, 0 for a write and for a failed access

A slice is addressed when the header's slice id equals its ``slice_id``. All
other slices forward the whole frame unchanged. Symbols of a longer frame past
symbol 18 are forwarded unchanged. A shorter frame that reaches symbol 5 still
starts its access, so a write can take effect although its answer is lost. The
master must treat an access whose frame returns short as of unknown outcome.

Answer timing and status
------------------------

The addressed slice starts its core access when symbol 5 is in its input
register, and must have the answer by the time symbol 14 reaches that register,
nine ring cycles later. The access takes about five ring cycles (two core
synchronizer cycles, the access and the acknowledge flop, about 5 ns, then two
ring synchronizer cycles and a capture). The slice overwrites symbols 14 to 18
on their way to its output register. The status codes are given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Code
     - Meaning
   * - 0x00
     - no slice answered, left by the master
   * - 0x01
     - done
   * - 0x02
     - write refused: locked register, read-only register, ``CTRL`` while
       ``BUSY``, or an invalid enable
   * - 0x03
     - no such register, for a read or a write
   * - 0x04
     - core in reset, seen by the ring side
   * - 0x05
     - the core did not answer in time, or the previous access is still
       completing

Register map
------------

The registers are listed in the following table. Addresses are 8 bits and data
32 bits. Unused bits read 0 and are ignored on writes. Counters are 32 bits and
wrap.

.. list-table::
   :header-rows: 1
   :widths: 10 26 22 16 26

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``CTRL``
     - read and write
     - 0x1
     - [0] ``ENABLE``, [1] ``BUSY`` (read only)
   * - 0x01
     - ``PORT_BASE``
     - read, write while disabled
     - 64
     - [11:0] first block
   * - 0x02
     - ``PORT_BLOCKS``
     - read, write while disabled
     - 4,032
     - [12:0] number of blocks
   * - 0x03
     - ``KEY_LO``
     - read, write while disabled
     - 0x0F1E2D3C
     - key bits 31:0
   * - 0x04
     - ``KEY_HI``
     - read, write while disabled
     - 0x5A17C3E9
     - key bits 63:32
   * - 0x08
     - ``GRANTS``
     - read only
     - 0
     - count
   * - 0x09
     - ``REFUSALS``
     - read only
     - 0
     - count
   * - 0x0A
     - ``RELEASES``
     - read only
     - 0
     - count
   * - 0x0B
     - ``RELEASES_NOT_FOUND``
     - read only
     - 0
     - count
   * - 0x0C
     - ``DROPPED_CANDIDATES``
     - read only
     - 0
     - count
   * - 0x0D
     - ``REJECTS``
     - read only
     - 0
     - count
   * - 0x10 + b
     - ``OCCUPANCY_b``, b = 0 to 7
     - read only
     - 0
     - [13:0] valid entries in bank b

"While disabled" means ``ENABLE`` = 0 and ``BUSY`` = 0. ``BUSY`` is 1 during an
enable sequence and during the clear after a core reset. A write to a read-only
register returns 0x02, and a read or write of any other address returns 0x03.

Resets
======

Each clock domain has its own reset. The minimum lengths are 16 ``clk`` cycles
for ``rst_n`` and 4 ``ring_clk`` cycles for ``ring_rst_n``, derived in the
Quzhou-PRA specification, section 4.3. The resets may be asserted alone or
together, in any order.

Core reset alone
----------------

A core reset acts at the ports as follows.

* Between the fall of ``rst_n`` and the synchronized reset (two or three core
  edges), the lanes and links still transfer. Requests taken then are dropped
  without a grant. Grants that transfer then are delivered, but the clear that
  follows erases their claims.
* While the synchronized reset is active, ``req*_ready`` and ``gnt*_valid`` are
  low. The configuration takes its reset values with ``ENABLE`` = 1, all
  counters are 0, and the skid registers, pipeline, winner table and grant
  queues are emptied. All requests in flight are dropped without a grant.
* After the reset each bank clears its SRAMs. ``BUSY`` reads 1 and
  ``req*_ready`` stays low until all banks have finished, 256 cycles and a
  few. The first request taken after that is served as usual.
* A ring access that is pending when the core reset arrives ends with status
  0x04 when the ring side sees the core's in-reset flag first, or with its
  normal answer when it sees the acknowledge first. A read answered so returns
  the correct data, never 0 or an unknown value with status 0x01, because the
  held read data register is outside the core reset. An access that starts
  while the ring side sees the core in reset ends with 0x04.
* A request still raised by the ring side when the core leaves reset can be
  performed once more. A write is then refused because the slice is enabled
  and clearing, and a read changes nothing. The next access can return 0x05
  if it starts before the core has dropped that acknowledge.

The ring keeps forwarding frames throughout.

Ring reset alone
----------------

A ring reset acts at the ports as follows.

* While the synchronized ring reset is active, the slice drives idle symbols
  (frame 0, data 0) and drops the incoming symbols, which cuts a frame passing
  through. The ring request falls, and the core drops its acknowledge. A core
  access that has already been made stays made, and its answer is lost.
* After the reset the slice forwards nothing and decodes nothing until it has
  received an idle symbol. The rest of a cut frame is therefore dropped whole
  and does not reach a later slice as a shorter frame. A frame whose header
  follows an idle symbol received after the reset is handled as usual.
* The configuration, the claims and the traffic on the lanes are not affected.

First cycle after a reset
-------------------------

The behaviour in the first cycles after a reset is given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - After
     - Behaviour
   * - ``rst_n``
     - ``req*_ready`` low until all banks have cleared, ``gnt*_valid`` low
       until a grant exists. A ring access can still see the in-reset flag for
       up to four ring cycles and end with 0x04. Reads return reset values.
       All writes are refused until the clear ends, and writes to the key and
       range registers stay refused while the slice is enabled.
   * - ``ring_rst_n``
     - A frame symbol in the first ring cycle after the reset is dropped with
       its frame, because no idle symbol has been received yet. A header that
       follows an idle symbol is answered as usual.
   * - Both
     - each domain as above. The lanes open only after the clear.

Bank partition ports
====================

Port table
----------

The ports of ``pra_bank`` are listed in the following table. ``L`` is the lane,
0 or 1. Each input is registered next to its pin, and each output comes from a
register next to its pin. All ports are on ``clk`` in func mode.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 10 55

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     - north, middle
     - core clock, ``scan_clk`` in shift mode (the mux is in the top)
   * - ``rst``
     - in
     - 1
     - north
     - synchronous reset from a spine register, active high
   * - ``clear_start``
     - in
     - 1
     - north
     - one-cycle pulse that starts the clear of all four SRAMs
   * - ``probe_valid_L``
     - in
     - 1
     - north
     - probe from lane L
   * - ``probe_bucket_L``
     - in
     - 10
     - north
     - bits 9:8 SRAM select, bits 7:0 row
   * - ``probe_fp_L``
     - in
     - 15
     - north
     - fingerprint
   * - ``probe_tag_L``
     - in
     - 3
     - north
     - tag of the probe, the spine's cycle count modulo 8
   * - ``commit_valid_L``
     - in
     - 1
     - south
     - commit for lane L's probe with tag ``commit_tag_L``
   * - ``commit_op_L``
     - in
     - 1
     - south
     - 0 claim (write a valid entry), 1 free (clear the entry)
   * - ``commit_tag_L``
     - in
     - 3
     - south
     - tag of the probe
   * - ``commit_slot_L``
     - in
     - 3
     - south
     - slot 0 to 7 of the bucket
   * - ``result_valid_L``
     - out
     - 1
     - south
     - result of lane L's probe
   * - ``result_claimed_L``
     - out
     - 1
     - south
     - a valid entry carries the probe's fingerprint
   * - ``result_claim_slot_L``
     - out
     - 3
     - south
     - lowest such slot
   * - ``result_free_L``
     - out
     - 1
     - south
     - the bucket has a free slot
   * - ``result_free_slot_L``
     - out
     - 3
     - south
     - lowest free slot
   * - ``almost_full``
     - out
     - 1
     - south
     - fewer than 18 write-buffer records would stay free
   * - ``idle``
     - out
     - 1
     - south
     - write buffer and commit input register empty
   * - ``clear_busy``
     - out
     - 1
     - south
     - clear running, or reset before it
   * - ``scan_en``
     - in
     - 1
     - west
     - scan enable and clock-gate test enable
   * - ``test_mode``
     - in
     - 1
     - west
     - test mode, static
   * - ``scan_in``
     - in
     - 4
     - west
     - four chain inputs
   * - ``scan_out``
     - out
     - 4
     - east
     - four chain outputs, tied low in the RTL and stitched by the bank flow

A bank has 58 probe wires and 61 pins on its north edge, and 37 wires on its
south edge (16 of commits, 18 of results, 3 flags).

Behaviour at the bank ports
---------------------------

Edges are counted as in the Quzhou-PRA specification, section 3.1, from the
request transfer. A probe is captured in the bank's input register at edge 3,
and its result is in the output register at edge 5, two edges later. The commit
for a probe is captured at edge 8, five edges after the probe. The spine
guarantees the following, and the bank may rely on it:

* the two lanes' probes of one cycle use different SRAMs, or one SRAM and the
  same row,
* no probe arrives while ``clear_busy`` is high,
* a commit names a probe captured five edges before, on the same lane,
* counting all earlier commits, a claim names a free slot and a free names a
  valid one.

A result reads the bucket with all buffer records and the commit input
register's record of that bucket laid over it. A commit is seen by all probes
captured at the same edge as the commit or later. ``almost_full`` is registered
and set when fewer than 18 of the 24 records would stay free once the commits
already inside the bank have entered the buffer. ``idle`` is registered. ``clear_busy`` is
registered, high while ``rst`` is high, and high from no later than the second
edge after the bank captured ``clear_start`` until the edge at which the last
row is written. A clear writes zero to one row of all four SRAMs per cycle for
256 cycles and empties the write buffer, the commit input register and the tag
table. While ``rst`` is high, ``result_valid_L`` and ``almost_full`` are low.
