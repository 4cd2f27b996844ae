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

The six-bank derivative ``pra_top_6bank`` behaves as given here with six
banks in place of eight. Where a value depends on the bank count, its
six-bank value is given beside the eight-bank one.

A transfer on a lane or a grant link takes place at a rising edge of ``clk`` at
which valid and ready are both high. ``req*_ready`` does not depend on
``req*_valid``, and ``req*_valid`` and ``req*_data`` may change in any cycle
until the request transfers. ``gnt*_ready`` is not registered and acts at the edge at which
it is sampled, so a grant can transfer in every cycle. Once ``gnt*_valid`` is
high, the slice holds it and ``gnt*_data`` until the grant transfers.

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
     - west, south end
     - ring clock, 200 MHz
   * - ``ring_rst_n``
     - in
     - 1
     - asynchronous assert
     - west, south end
     - ring reset, active low
   * - ``ring_in_data``
     - in
     - 8
     - ``ring_clk``
     - west, south end
     - symbol data from the previous slice
   * - ``ring_in_frame``
     - in
     - 1
     - ``ring_clk``
     - west, south end
     - symbol frame bit from the previous slice
   * - ``ring_out_data``
     - out
     - 8
     - ``ring_clk``
     - west, south end
     - symbol data to the next slice
   * - ``ring_out_frame``
     - out
     - 1
     - ``ring_clk``
     - west, south end
     - symbol frame bit to the next slice
   * - ``slice_id``
     - in
     - 4
     - static
     - west, south end
     - ring address of this slice
   * - ``test_mode``
     - in
     - 1
     - static
     - west, north end
     - 1 selects ``scan_clk`` for all flops and SRAMs
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - west, north end
     - shift enable, also opens the clock gates
   * - ``scan_in``
     - in
     - 6
     - ``scan_clk``
     - west, north end
     - scan chain inputs
   * - ``scan_out``
     - out
     - 6
     - ``scan_clk``
     - west, north end
     - scan chain outputs

Chains 0 to 3 run through the same chain of each bank from bank 0 to bank 7,
chain 4 holds the spine's core-domain flops and chain 5 the ring-domain flops.
``pra_top_6bank`` has the same ports on the same edges, and its chains 0 to
3 run from bank 0 to bank 5.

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
request. Without contention it transfers at the latest at the tenth, and a
release hold or an almost-full stop (section 5.1) can keep a request longer
at issue. Outside resets, clears and enable sequences, a lane with
``gnt*_ready`` held high takes one request in each cycle. With requests back
to back, each cycle in which a hold or stop of section 5.1 keeps a lane's
request at issue costs that lane one cycle of intake, and ``req*_ready`` is
low in the cycle after it. ``gnt*_ready`` low never stalls the
pipeline. It stops intake once the lane's ten grant places are taken. A place
is taken when the request transfers and freed one cycle after its grant
transfers.

A request is decided at the seventh edge after its transfer, or later when it
waits in the skid entry or is held at issue. With ``gnt*_ready`` held high,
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

At six banks (``NB`` = 6) a block is 12 ports, and a port of the range is
``p = 12*(PORT_BASE + m) + 6*q + b`` with ``b = p mod 6`` and
``q = (p / 6) mod 2``. Because ``PORT_BASE + PORT_BLOCKS`` is at most 4,096,
a range starts on a multiple of 12 and ends at port 49,151 at the highest.
The reset values give ports 768 to 49,151, and ports 49,152 to 65,535
belong to no range.

Hash inputs
-----------

The hashes read three vectors, built as follows from the request, the 64-bit
key ``KEY = {KEY_HI, KEY_LO}`` and the port (m, q, b). The tuple is XORed with
the key and passed through one chi layer::

    T = {8'h00, dst_port[15:0], dst_addr[31:0], addr_index[7:0]}            64 bits
    X = T ^ KEY
    V[i] = X[i] ^ (~X[(i+1) mod 64] & X[(i+2) mod 64])     i = 0 to 63       64 bits
    S = {V, seed[15:0]}                                                      80 bits
    P = {m[11:0], q, b[2:0]}                                                 16 bits

So ``S[15:0]`` is the seed, and ``P`` keeps a 3-bit bank field for all values
of ``NB``.

Mask generator
--------------

Each hash output bit is the parity of its input vector ANDed with a constant
mask. The masks are drawn from one xorshift64 generator, with all arithmetic
modulo 2^64::

    x = 64'h9E3779B97F4A7C15
    next():  x = x ^ (x << 13);  x = x ^ (x >> 7);  x = x ^ (x << 17);  return x

The draw order is given in the following table. It is the same for all
values of ``NB``, always as for eight banks, and takes 248 draws. At six banks
``GMASK[6]`` and ``GMASK[7]`` are drawn and not used. A two-draw mask is
``{n1[15:0], n2[63:0]}``, where ``n1`` is the first of its two draws.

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
   * - 7
     - ``QMASK``, draws 247 and 248
     - 2
     - 80 bits
     - ``S``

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

At six banks the port is ``12*(PORT_BASE + m) + 6*q + b``, and an allocation
has six candidates, one per bank. The block offset does not depend on the
half, so each bank offers two ports, one per half. The candidate order is set
by a rotation::

    r[i]    = par(S & RMASK[i])                              i = 0 to 2
    rank(b) = (b - (r mod NB)) mod NB                        lowest rank wins

At six banks ``r`` = 6 and 7 rank the banks as ``r`` = 0 and 1.

For the same ``m`` and ``b``, ``hrow[i]`` for ``q = 1`` is ``hrow[i]`` for
``q = 0`` XOR bit 3 of ``PBMASK[i]``, and ``fp[i]`` likewise with
``PFMASK[i]``, so the half can be chosen at issue.

Half of an allocation
---------------------

All candidates of one allocation take the same half ``q``, chosen in its issue
cycle from the request's own bit ``h = par(S & QMASK)`` and from what the other
lane issues in that cycle, as the following table gives.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Issued in the same cycle
     - Lane 0 allocation
     - Lane 1 allocation
   * - Nothing on the other lane, or a request without a probe
     - ``q0 = h0``
     - ``q1 = h1``
   * - An allocation on the other lane
     - ``q0 = h0``
     - ``q1 = not q0``
   * - A release in range on the other lane, of port half ``qr``
     - ``q0 = not qr``
     - ``q1 = not qr``

A request without a probe is a rejected request or a release outside the
range. A release always probes the half of its own port.

Release probe
-------------

A release takes its port ``p`` from the request and computes
``b = p mod 8``, ``q = (p >> 3) & 1`` and the block ``p >> 4``. When the block
is below ``PORT_BASE`` or ``m = (p >> 4) - PORT_BASE`` is ``PORT_BLOCKS`` or
more, the port is outside the range and the release is answered not found
without a probe. Otherwise it probes bank ``b`` with the bucket and fingerprint
of (m, q, b) and its own ``V``. The seed is not used.

At six banks a release computes ``b = p mod 6``, ``q = (p / 6) mod 2`` and
the block ``p / 12``. For a 16-bit port the block takes 13 bits (up to
5,461), and the range check is made on the whole block. A release of any port
from 49,152 to 65,535 is therefore outside every range and is answered not
found without a probe, with its own port in the grant, whatever
``PORT_BASE`` and ``PORT_BLOCKS`` hold. The port 49,152 lower has the same
bank and half and a block 4,096 smaller, and the release must never free it.
The ports at the top of the six-bank space are given in the following table,
with the outcome of their release for the full range (``PORT_BASE`` = 0,
``PORT_BLOCKS`` = 4,096) and for any range that ends at port 49,151.

.. list-table::
   :header-rows: 1
   :widths: 14 12 8 8 34 24

   * - Port
     - Block
     - q
     - b
     - Release
     - Port 49,152 lower
   * - 49,151
     - 4,095
     - 1
     - 5
     - probes bank 5, released if claimed and not found otherwise
     -
   * - 49,152
     - 4,096
     - 0
     - 0
     - not found, no probe
     - 0
   * - 50,000
     - 4,166
     - 1
     - 2
     - not found, no probe
     - 848
   * - 65,535
     - 5,461
     - 0
     - 3
     - not found, no probe
     - 16,383

Check values
------------

The following values check an implementation of the generator, the masks and
the chi layer (hexadecimal, most significant digit first).

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Value
     - Hex
   * - Draw 1, the first ``next()``
     - ``DC1B77AE0BF34DAD``
   * - Draw 2
     - ``64F0EEB9026E6076``
   * - Draw 246
     - ``C01D77809EF4F1D4``
   * - Draws 247 and 248, the last
     - ``131DC70966A1ED37``, ``8EBED168E7EB032D``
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
   * - ``QMASK``
     - ``ED378EBED168E7EB032D``
   * - ``V`` for ``X`` = ``0000000000000001``
     - ``4000000000000001``
   * - ``V`` for ``X`` = ``0123456789ABCDEF``
     - ``416B142FAB81DCE7``

The worked example below uses the reset configuration (``KEY`` =
``5A17C3E9_0F1E2D3C``, ``PORT_BASE`` = 64, ``PORT_BLOCKS`` = 4,032) and an
allocation with address index ``05``, destination ``C6336407`` port 443
(``01BB``) and seed ``1234``. Then ``T`` = ``0001BBC633640705``,
``X`` = ``5A16782F3C7A2A39``, ``V`` = ``0892FA277D78A0BB``,
``S`` = ``0892FA277D78A0BB1234``, ``r`` = 5 and ``h`` = 1, so bank 5 has rank 0
and an allocation issued alone takes half 1. The candidates are given in the
following table (ports in decimal, the rest in hexadecimal).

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
     - 3
     - 862
     - 862
     - 35,360
     - 018
     - 0FD6
     - 35,368
     - 1B6
     - 06B2
   * - 1
     - 4
     - C79
     - C79
     - 52,113
     - 0DE
     - 3037
     - 52,121
     - 170
     - 3953
   * - 2
     - 5
     - E50
     - E50
     - 59,650
     - 082
     - 6FFC
     - 59,658
     - 12C
     - 6698
   * - 3
     - 6
     - 770
     - 770
     - 31,491
     - 07C
     - 5E73
     - 31,499
     - 1D2
     - 5717
   * - 4
     - 7
     - FBA
     - FBA
     - 65,444
     - 07D
     - 20CF
     - 65,452
     - 1D3
     - 29AB
   * - 5
     - 0
     - 02A
     - 02A
     - 1,701
     - 02A
     - 638F
     - 1,709
     - 184
     - 6AEB
   * - 6
     - 1
     - C1E
     - C1E
     - 50,662
     - 0EA
     - 559D
     - 50,670
     - 144
     - 5CF9
   * - 7
     - 2
     - 836
     - 836
     - 34,663
     - 22F
     - 7F9E
     - 34,671
     - 381
     - 76FA

Issued alone on an empty slice, this allocation is granted port 1,709 (bank 5,
bucket ``184``, slot 0). A release of port 2,637 with the same tuple probes
bank 5 with q = 1 and m = 100, bucket ``1C9`` and fingerprint ``4D4B``.

At six banks, banks 0 to 5 draw the same ``g`` and ``m`` and have the same
buckets and fingerprints as in the table above. With ``r mod 6`` = 5, bank 5
again has rank 0. The ranks and ports at six banks are given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 16 16 34 34

   * - Bank
     - Rank
     - Port, q = 0
     - Port, q = 1
   * - 0
     - 1
     - 26,520
     - 26,526
   * - 1
     - 2
     - 39,085
     - 39,091
   * - 2
     - 3
     - 44,738
     - 44,744
   * - 3
     - 4
     - 23,619
     - 23,625
   * - 4
     - 5
     - 49,084
     - 49,090
   * - 5
     - 0
     - 1,277
     - 1,283

Issued alone on an empty six-bank slice, the allocation is granted port 1,283
(bank 5, bucket ``184``, slot 0). The release probe above (bank 5, q = 1,
m = 100) is made at six banks by a release of port 1,979.

The fold of ``g`` into the range is checked by the following table.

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

* ``ENABLE`` is sampled at issue. A request that issues while ``ENABLE`` is 0,
  or that carries opcode 2 or 3, is rejected without a probe.
* An allocation probes each bank with its candidate for the half of section
  4.5.
* A release in range probes its port's bank. A release outside the range is
  answered not found without a probe.
* When two releases need different rows of one SRAM, lane 0's release issues.
  In the next cycle lane 1's release issues alone and lane 0 issues nothing.
  Both lanes then go on, and ``HOLDS`` counts one.
* When both lanes need the same row of one SRAM, both probes go.
* While any bank's almost-full flag is set, neither lane issues.

An allocation never shares an SRAM with the other lane's probe, so no
candidate is left unprobed. Requests that are not probed still pass through
the pipeline, so grants stay in order and keep their latency.

Allocation
----------

Both lanes are decided in one cycle. A winner table holds the commits (claims
and frees) of the last four cycles. A candidate is available when all of the
following hold:

* it was probed,
* its bucket has a free slot,
* no valid entry of its bucket carries its fingerprint,
* no winner-table entry has its bank and bucket.

The available candidate of lowest rank is granted and claimed in the lowest free
slot of its bucket. With no available candidate the allocation is refused.

Release
-------

The youngest winner-table entry with the release's bank, bucket and fingerprint
decides first. For two releases decided in one cycle with the same bank,
bucket and fingerprint, lane 0's decision counts as the youngest entry for
lane 1. A claim entry gives released, and the release frees that entry's
slot. A free entry gives not found. Without such an entry, the probe decides. A
valid entry with the release's fingerprint gives released and is freed, and
otherwise the release is not found.

Counters
--------

The counters count the events given in the following table. The status
counters count per lane, so they can rise by 2 in a cycle. A core reset
zeroes every counter. The SRAM clear of an enable sequence zeroes the
``OCCUPANCY_b`` counters only, and the others keep counting across disable
and enable.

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
   * - ``HOLDS``
     - cycle in which lane 1's release is held by a release collision
   * - ``REJECTS``
     - status rejected
   * - ``OCCUPANCY_b``
     - plus 1 for a claim in bank b, minus 1 for a free in bank b

Counters can lag their events by a few core cycles. A ring read that starts
after the last grant of a test has transferred sees all events of that test.

Counter clear
~~~~~~~~~~~~~

From release 1.1, a ring write of any data to ``GRANTS``, ``REFUSALS``,
``RELEASES``, ``RELEASES_NOT_FOUND``, ``HOLDS`` or ``REJECTS`` (0x08 to 0x0D)
clears that counter and answers 0x01 with data 0. In release 1.0 such a write
answers 0x02 and changes nothing. A counter clear is performed in every state
of the slice: enabled, disabled, with ``BUSY`` = 1 during an enable sequence
and during the clear after a core reset. It changes no other register or
counter, no claim, no ``CTRL`` bit, and neither ``req*_ready`` nor a grant.
``OCCUPANCY_b`` stays read only.

The clear takes effect at one core edge A, after symbol 5 of its frame is in
the slice's input register and before symbol 14 is. After edge A the counter
holds the increment counted at that edge (0, 1 or 2, and 0 or 1 for
``HOLDS``). The events of one core cycle, on both lanes, are counted at one
edge, so they fall on the same side of A. As for a read, an event whose grant
transferred before symbol 5 reached the input register is counted before A,
and an event of a request that transferred after symbol 14 reached it is
counted after A.

Events counted between a read of a counter and its clear are in neither
value. A master that needs exact totals reads without clearing and takes
differences modulo 2^32. After a frame that returns short, or status 0x05,
the outcome of a clear is unknown, and it can still take effect until a later
access of the slice is answered with another status. The master repeats the
clear until it is answered 0x01. A core reset zeroes every counter, so a
clear answered 0x04 leaves the counter at 0 as well.

Where requests meet
===================

Requests are decided in the order of their issue cycles, lane 0 first within
a cycle, and each lane in its own request order. A release hold or an
almost-full stop can let a request of one lane catch up with an older request
of the other lane, so the relative order of two requests of different lanes
that are in flight together is free. Both orders grant every tuple at most
once.

Apart from candidates that are skipped, each outcome is that of the requests
executed one at a time in decision order, lane 0 before lane 1 within a cycle.
A candidate is skipped when its bucket has a commit in the last four cycles or
when its bucket is full. Skipping only moves an allocation to a candidate of
higher rank or refuses it, and never grants a claimed port. A decision that
commits nothing (refused, not found or rejected) has no effect on later
requests. In the tables below a tuple is the public address index with the
destination address and port, and "same cycle" means issued in the same cycle.

Same cycle, one tuple
---------------------

The four combinations of allocation and release on one tuple in one cycle have
the outcomes given in the following table. By the half rule of section 4.5 an
allocation never shares a bucket with the other lane's request in the same
cycle.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Lane 0
     - Lane 1
     - Outcome
   * - allocate
     - allocate
     - The two take opposite halves, so they never meet on a port, a bucket or
       an SRAM. Each is decided as if alone.
   * - allocate
     - release of ``p``
     - Lane 0 takes the half opposite to ``p``'s, so it is never granted
       ``p`` in this cycle. Lane 1 is released if ``p`` is claimed and not
       found otherwise. Each is decided as if alone, with all eight candidates
       of lane 0 probed (six at six banks).
   * - release of ``p``
     - allocate
     - As the row above with the lanes exchanged. Lane 1 is never granted
       ``p`` in this cycle.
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
   * - Two allocations, or an allocation and a release
     - cannot meet on one SRAM, because of the half rule
   * - Two releases, same bucket
     - one read serves both. Each is decided on its own fingerprint, and two
       releases with the same fingerprint are decided as in the row of the
       table above.
   * - Two releases, same SRAM, different rows
     - lane 0's release goes first and lane 1's one cycle later, and ``HOLDS``
       counts one. Both lanes hold their next request for that cycle. The
       outcomes are those of lane 1's release decided one cycle after lane 0's.

Two commits of one cycle never target the same slot. Two allocations, or an
allocation and a release, use different buckets. Two releases free different
valid entries, and a lane 1 release that matches lane 0's commit is not found.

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
   * - Second release of one claim, same lane or the other, in the same cycle
       or at any distance
     - not found, and ``OCCUPANCY_b`` falls only once
   * - Allocation of a tuple that already holds port ``p``
     - ``p`` reads as claimed and is not granted again
   * - Same tuple on two protocols
     - one port space. The second allocation is never granted the first's
       port.

Where the order of two requests is free (section 3.3), each of these outcomes
holds for the order in which they are decided.

Disable, enable and reset
-------------------------

Requests that meet a change of ``ENABLE`` or a reset have the outcomes given in
the following table. Section 7 gives the enable sequence and section 9 the
resets.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - ``ENABLE`` written 0 in mid-traffic
     - takes effect at the issue stage. Requests issued before it are served as
       usual, and every later request of either lane is rejected until the
       slice is enabled again. Per lane the change falls between two requests,
       and which two is free. A lane 1 release held by a release collision
       across the change is rejected, while lane 0's release of that pair is
       served.
   * - Requests while disabled
     - taken and rejected in order, without a probe and without effect on the
       claims. An allocation returns port 0, a release its own port, in range
       or not. Only ``REJECTS`` counts them.
   * - Enable without a write of the key or range since the last clear
     - the lanes are not ready during the sequence. Every claim made before the
       disable is kept and is seen by every request after the enable.
   * - Enable after a write of the key or range
     - the lanes are not ready during the sequence. All grants of erased
       claims have transferred before the clear starts, and no request taken
       after the sequence sees a claim made before it.
   * - Requests in the first cycles after a core reset
     - not taken. ``req*_ready`` stays low until the clear after the reset
       ends, and the first request taken after that is served as usual.
   * - Requests across a ring reset
     - not affected

Configuration, enable and clear
===============================

The slice comes out of a core reset enabled, with the reset values of the key
and the port range (ports 1,024 to 65,535, or 768 to 49,151 at six banks), and
clears its SRAMs. ``CTRL`` reads ``RESET_SEEN`` = 1 from the reset until a
``CTRL`` write with bit 2 set.
The key and the range can be written only while the slice is disabled, that is
with ``ENABLE`` = 0 and ``BUSY`` = 0. The ring writes that meet the
configuration have the outcomes given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Write
     - Outcome
   * - ``ENABLE`` = 0, not ``BUSY``
     - done (0x01). ``ENABLE`` falls at once and the lanes stay ready.
   * - Key or range, while disabled
     - done (0x01). The next enable clears all banks.
   * - Key or range, while enabled or ``BUSY``
     - refused (0x02). Nothing changes, so live claims keep their buckets.
   * - ``ENABLE`` = 1, while disabled, range valid
     - done (0x01). ``BUSY`` rises and the enable sequence starts.
   * - ``ENABLE`` = 1, while disabled, with ``PORT_BLOCKS`` = 0 or
       ``PORT_BASE + PORT_BLOCKS`` above 4,096
     - refused (0x02). Nothing changes, ``RESET_SEEN`` included.
   * - ``ENABLE`` = 1, while enabled and not ``BUSY``
     - done (0x01), nothing changes
   * - ``ENABLE`` = 1, while ``BUSY``
     - done (0x01), no effect. The sequence or clear goes on as before.
   * - ``ENABLE`` = 0, while ``BUSY`` in the drain of an enable sequence
     - done (0x01). The sequence ends at once without a clear, and the slice
       stays disabled. A pending write of the key or range still clears at the
       next enable.
   * - ``ENABLE`` = 0, while ``BUSY`` in a clear (of an enable sequence or
       after a core reset)
     - done (0x01). ``ENABLE`` falls at once, the clear finishes, and the slice
       stays disabled. A later ``ENABLE`` = 1 while still ``BUSY`` has no
       effect.
   * - ``CTRL`` with bit 2 set
     - clears ``RESET_SEEN``. Bit 0 of the same write acts on ``ENABLE`` as in
       the rows above, so 0x5 keeps an enabled slice enabled.

The enable sequence runs as follows. ``CTRL`` reads ``BUSY`` = 1 and
``ENABLE`` = 0 from the write until the end.

#. ``req*_ready`` falls within two core cycles of the write. A request taken
   in that time is rejected.
#. The spine waits until both lanes hold no request and no grant place (all
   grants have transferred) and every bank reports its write buffer and commit
   registers empty, for four core cycles in a row. It waits for as long as
   ``gnt*_ready`` stays low.
#. If ``PORT_BASE``, ``PORT_BLOCKS``, ``KEY_LO`` or ``KEY_HI`` was written
   since the last clear, all banks clear their SRAMs and all
   ``OCCUPANCY_b`` registers become 0. Otherwise nothing is cleared and the
   claims are kept.
#. ``ENABLE`` becomes 1 and ``BUSY`` 0, and the lanes open. The other counters
   keep their values. With the write buffers empty, a request can first
   transfer at the 7th core edge after the last grant transfers without a
   clear, and at the 268th with one.

Because the clear erases every claim, the session table engine must drop every
session of the slice before it enables the slice after a write of the key or
the range.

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
     - read data, bits 7:0 first, 0 for a write, for status 0x03 and for a
       failed access

A slice is addressed when the header's slice id equals its ``slice_id``. All
other slices forward the whole frame unchanged. A slice parses only a frame
whose header follows an idle symbol at its input. The symbol count stops at
19, so symbols of a longer frame past symbol 18 are forwarded unchanged, and
the answer symbols are overwritten only while the frame bit is 1. A shorter
frame that reaches symbol 5 still starts its access, so a write can take
effect although its answer is lost. The master must treat an access whose
frame returns short as of unknown outcome.

Answer timing and status
------------------------

The addressed slice starts its core access when symbol 5 is in its input
register, and must have the answer by the time symbol 14 reaches that register,
nine ring cycles later. It does not start the access when it sees the core in
reset (status 0x04) or the acknowledge of the previous access still high
(status 0x05). The access takes about five ring cycles (two core
synchronizer cycles, the access and the acknowledge flop, about 5 ns, then two
ring synchronizer cycles and a capture). The slice overwrites symbols 14 to 18
on their way to its output register. The status codes are given in the following
table. An access answered 0x03 and a failed access (0x04 or 0x05) return
read data 0.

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
     - write refused: locked register, read-only register (``OCCUPANCY_b``,
       and in release 1.0 the event counters), or an invalid enable
   * - 0x03
     - no such register, for a read or a write
   * - 0x04
     - core in reset, seen by the ring side before or together with the
       acknowledge
   * - 0x05
     - no acknowledge by symbol 13, or the previous acknowledge still high at
       symbol 5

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
     - 0x7, then 0x5
     - [0] ``ENABLE``, [1] ``BUSY`` (read only), [2] ``RESET_SEEN`` (write 1
       to clear)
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
     - read, write clears
     - 0
     - count
   * - 0x09
     - ``REFUSALS``
     - read, write clears
     - 0
     - count
   * - 0x0A
     - ``RELEASES``
     - read, write clears
     - 0
     - count
   * - 0x0B
     - ``RELEASES_NOT_FOUND``
     - read, write clears
     - 0
     - count
   * - 0x0C
     - ``HOLDS``
     - read, write clears
     - 0
     - count
   * - 0x0D
     - ``REJECTS``
     - read, write clears
     - 0
     - count
   * - 0x10 + b
     - ``OCCUPANCY_b``, b = 0 to 7 (0 to 5 at six banks)
     - read only
     - 0
     - [13:0] valid entries in bank b

"While disabled" means ``ENABLE`` = 0 and ``BUSY`` = 0. ``BUSY`` is 1 during an
enable sequence and during the clear after a core reset, so ``CTRL`` reads 0x7
after a core reset until the clear ends and 0x5 after it. A write to a read-only
register returns 0x02, and a read or write of any other address returns 0x03.
At six banks the map holds six occupancy registers (0x10 to 0x15), so 0x16
and 0x17 return 0x03.
"Write clears" is the counter clear of release 1.1 (section Counters). In
release 1.0 the six event counters are read only, and a write returns 0x02.

Resets
======

Each clock domain has its own reset. The minimum lengths are 32 ``clk`` cycles
for ``rst_n`` and 8 ``ring_clk`` cycles for ``ring_rst_n``, derived in the
Quzhou-PRA specification, section 4.3. The resets may be asserted alone or
together, in any order.

Core reset alone
----------------

A core reset acts at the ports as follows.

* Between the fall of ``rst_n`` and the synchronized reset (two or three core
  edges), the lanes and links still transfer. Requests taken then are dropped
  without a grant. Grants that transfer then are delivered, but the clear that
  follows erases their claims.
* From the first edge at which the synchronized reset is asserted,
  ``req*_ready`` and ``gnt*_valid`` are low. The configuration takes its reset
  values with ``ENABLE`` = 1 and ``RESET_SEEN`` = 1, all counters are 0, and
  the skid registers, pipeline, winner table and grant queues are emptied. All
  requests in flight are dropped without a grant.
* After the reset each bank clears its SRAMs. ``BUSY`` reads 1 and
  ``req*_ready`` stays low until all banks have finished. A request can first
  transfer at the 264th core edge after ``rst_n`` rises, or at the 265th
  where the reset synchronizer resolves late.
* A ring access that is pending when the core reset arrives ends with status
  0x04 when the ring side sees the core's in-reset flag before or together with
  the acknowledge, and with its normal answer when it sees the acknowledge
  first. A read answered so returns the correct data, never 0 or an unknown
  value with status 0x01, because the held read data register is outside the
  core reset. A write answered so can have been undone by the reset, which
  ``RESET_SEEN`` shows. An access that starts while the ring side sees the
  core in reset ends with 0x04 without a request.
* After the reset the core serves a ring request only after it has seen the
  request low, so an access raised before the reset is never performed after
  it.

The ring keeps forwarding frames throughout.

Ring reset alone
----------------

A ring reset acts at the ports as follows.

* While the synchronized ring reset is active, the slice drives idle symbols
  (frame 0, data 0) and does not forward the incoming symbols, which cuts a
  frame passing through. The ring request falls, and the core drops its
  acknowledge once it sees the request low. A core access that has already
  been made stays made, and its answer is lost.
* After the reset the slice drives idle symbols and parses nothing until it
  has sampled an idle symbol at its input. The rest of a cut frame is
  therefore dropped whole and does not reach a later slice as a frame of its
  own. A frame whose header follows an idle symbol is handled as usual.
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
       up to three ring cycles and end with 0x04. Reads return the reset
       values, with ``CTRL`` = 0x7 until the clear ends. Writes of ``CTRL``
       are done as in section 7 while ``BUSY``, and writes of the key and
       range are refused while the slice is enabled or ``BUSY``.
   * - ``ring_rst_n``
     - The node samples its input during the last reset cycle too. A header
       sampled at the first ``ring_clk`` edge after the reset is parsed and
       answered if the input was idle at the last reset edge. If the frame bit
       was 1 at that edge, the frame is dropped whole and the node sends idle
       symbols until its input is idle.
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
     - tag of the probe, the spine's issue cycle count modulo 8, the same on
       both lanes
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
     - more than 14 of the 32 write-buffer records used or pending
   * - ``idle``
     - out
     - 1
     - south
     - write buffer, commit input and staging registers empty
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

A bank has 61 pins on its north edge (58 of probes) and 37 on its south edge
(16 of commits, 18 of results, 3 flags). The top drives ``probe_tag_0`` and
``probe_tag_1`` of a bank from one net, and ``commit_tag_0`` and
``commit_tag_1`` from another.

Behaviour at the bank ports
---------------------------

Edges are counted as in the Quzhou-PRA specification, section 3.1, from the
request transfer. A probe is captured in the bank's input register at edge 3,
and its result is in the output register at edge 5, two edges later. The commit
for a probe is captured at edge 8, five edges after the probe. Every input,
``rst`` included, is captured in its pin register at each edge, and every
output is a register, so the value of an output at edge x is formed from the
bank's registers in the cycle before edge x. The spine guarantees the
following, and the bank may rely on it:

* the two lanes' probes of one cycle use different SRAMs, or one SRAM and the
  same row,
* no probe is captured at an edge after which ``clear_busy`` is high,
* a commit names a probe captured five edges before, on the same lane,
* counting all earlier commits, a claim names a free slot and a free names a
  valid one.

A commit captured at edge c is held in the commit input register in the cycle
after edge c and in the staging register in the cycle after edge c + 1, and
enters the write buffer at edge c + 2. Its record holds the bucket of the probe
that it names, its slot and an entry, which is the valid bit with the probe's
fingerprint for a claim and zero for a free. When the records of both lanes
name the same bucket and slot, only lane 1's enters. A record whose bucket and
slot match a record in the buffer replaces that record's entry and keeps its
position, unless the matching record leaves the buffer at the same edge. Any
other record takes a free position of the 32, the lowest for a record of lane 0
and the highest for a record of lane 1. A position whose record leaves at that
edge is not yet free.

Each SRAM has its own drain. SRAM k is probed in the cycle after an edge that
captures a probe, on either lane, whose bucket bits 9:8 equal k. A drain
starts a read at edge x when, in the cycle before edge x, it has no read
pending, the buffer holds a record of SRAM k, SRAM k is not probed and
``clear_busy`` is low. The read is then pending on the position of the lowest
such record. At the next edge the record in that position, with its entry as
it stands at that edge, is written and leaves the buffer, provided that SRAM k
is not probed and ``clear_busy`` is low in the cycle before that edge.
Otherwise the write is dropped and the record waits for a new read. In both
cases no read is pending after that edge, so a drain writes at most one record
every two cycles.

The result of a probe captured at edge p reads its bucket as written by every
commit captured at edge p or earlier and not erased since by a clear or a
reset, with the commit of lane 1 after that of lane 0 at one edge.
``result_claimed_L`` is 1 when a valid entry carries the probe's fingerprint,
and ``result_claim_slot_L`` gives the lowest such slot. ``result_free_L`` is 1
when an entry's valid bit is 0, and ``result_free_slot_L`` gives the lowest
such slot. A slot output reads 0 when there is no such slot.

The reset acts at edge x when ``rst`` was sampled high at edge x - 1. At each
such edge the pin registers of the probes, the commits and ``clear_start``
capture nothing, the commit input and staging registers and the write buffer
are emptied, no read stays pending, and a clear starts. A ``clear_start``
captured at edge s starts a clear at edge s + 1, at which the write buffer and
the staging register are emptied. Every commit captured at edge s or earlier is
therefore erased, and the commits captured from edge s + 1 on are kept. A clear
that starts at edge t writes zero to row r of all four SRAMs at edge
t + 1 + r, for r = 0 to 255, and no drain reads or writes while it runs. A new
start begins again at row 0.

The outputs at edge x are given in the following table, with every condition
taken in the cycle before edge x. The result fields are ``result_claimed_L``,
``result_claim_slot_L``, ``result_free_L`` and ``result_free_slot_L``. After
power-up the outputs are undefined until the first edge at which the reset
acts, and the result fields are undefined at that edge as well.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Output
     - At an edge at which the reset acts
     - At any other edge
   * - ``result_valid_L``
     - 0
     - 1 when a probe of lane L was captured at edge x - 2 and the reset did
       not act at edge x - 1
   * - Result fields
     - those of the probe of lane L captured at edge x - 2 if the reset did
       not act at edge x - 1, and 0 otherwise
     - those of that probe when ``result_valid_L`` is 1, and 0 otherwise
   * - ``almost_full``
     - 0
     - 1 when the records in the buffer and the commits in the commit input
       and staging registers number more than 14
   * - ``idle``
     - 1
     - 1 when the buffer, the commit input register and the staging register
       are all empty
   * - ``clear_busy``
     - 1
     - 1 from the edge at which a clear starts (t), and 0 from the edge that
       writes row 255 (t + 256) until a clear starts again

After a lone commit captured at edge c, ``idle`` is therefore low at edges
c + 1 (commit input register), c + 2 (staging register) and c + 3 (write
buffer). It rises at edge c + 5 at the earliest, when the drain reads the
record at edge c + 3 and writes it at edge c + 4. It stays low while any
record waits, and the commit input and staging registers hold it low for the
two edges after each commit whatever the buffer holds. After a clear that
starts at edge t, ``idle`` is high at edge t + 1 unless a commit was captured
at edge t. At every edge at which the reset acts, and from then on until the
edge after the next commit is captured, it is high. The rule therefore fixes
``idle`` at every edge from the first reset on.
