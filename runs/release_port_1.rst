release_port_1: a rejected release's port after a PORT_BASE write, mended and laid out again
=============================================================================================

1. Fault
--------

A release rejected while the slice is disabled must return its own port
(interface specification, sections 3.2 and 6.4), and ``PORT_BASE`` may be
written while the slice is disabled and rejecting requests. The hash stage
took a release's block offset against ``PORT_BASE`` at edge 1, and the
issue stage added the ``PORT_BASE`` of its own cycle back to form the block
from which the decision rebuilds the grant's port. A ``PORT_BASE`` write
that landed between those two edges shifted the rejected release's port by
the change of the base: with ``PORT_BASE`` written from 64 to 2,141, a
release of port 50,275 came back as 17,971, and as 9,663 at six banks.
Every configuration built from ``rtl/`` carried it: release 1.0's and
release 1.1's slice, the 1,000 MHz grade and the six-bank derivative.
While the slice is enabled the base cannot change, so granted, refused and
released ports were not affected.

2. Test
-------

The locked testbench has no run that writes the range while releases flow,
so the test is a unit test of its own (``tests/release_port_tb.sv``, ``make
release-port-test``). It disables the slice over the ring, sends a release
of a random port on both lanes in every cycle for 6,000 cycles while the
ring writes ``PORT_BASE`` and ``PORT_BLOCKS`` again and again, each write
read back, and checks every grant for status 4 with its request's fields
and own port. One write is the one above, with lane 0 releasing port 50,275
at every edge of its window. A phase of allocations and reserved opcodes
checks port 0. The run takes about a second at either bank count. Before
and after the mend (commit 173cbed), on seed 1:

==================================  ===========================  ==========================
Sources                             Before (planted fault)       After
==================================  ===========================  ==========================
``rtl/``, eight banks               FAIL, 34 mismatches, 50,275  PASS, 11,998 releases
                                    returned as 17,971           checked
Release 1.1's patched sources       not run                      PASS
Six-bank derivative's sources       FAIL, 34 mismatches, 50,275  PASS
                                    returned as 9,663
==================================  ===========================  ==========================

Every run made 18 ``PORT_BASE`` and 11 ``PORT_BLOCKS`` writes, all read
back, and took 6,399 requests on each lane without a waiting cycle. Seeds
2 to 6 pass after the mend and fail on the six-bank planted fault. The
planted fault is the RTL before the mend, kept as
``tests/cases/release_port/base_at_issue.patch``; ``make
release-port-test-bad`` fails the test on it at eight and at six banks.
The test does not cover an enabled slice, key writes, the enable sequence,
resets in traffic, ``gnt*_ready`` low or release collisions, which the
locked bench covers.

3. Mend
-------

Each lane's held request in the hash stage keeps the ``PORT_BASE`` of its
hash edge (12 flops per lane), and the issue stage adds that one to the
block offset, so every field of a grant comes from configuration taken at
edge 1, with ``ENABLE`` sampled at issue as specified. No other grant field
is formed from configuration: the key is applied at intake, and
``PORT_BLOCKS`` is read only at edge 1. The banks' RTL is unchanged.

4. Layouts
----------

Because the fault lies in ``rtl/``, the top was laid out again from the
mended RTL by ``make gds-top`` in the development build, with the released
top's scripts and settings, and the counter clear ECO, the grade's timing
ECO and the six-bank derivative were made on it by their own stages, as
``make signoff`` makes them (about ten minutes for all of them). The bank
and the grade's bank rebuild to DEFs byte-equal to release_5's
(``03606134...`` and ``7a28f6b0...``). The layout tool's figures at the end
of each stage are given in the following table.

==========================  ==============  ==========  ============  ================
Layout                      Setup SS, func  Hold FF     Router        Stage work
==========================  ==============  ==========  ============  ================
Top (``9_eco``)             +35.51 ps       +9.99 ps    0 violations  no repair needed
Counter clear (``10_eco``)  +35.34 ps       +12.89 ps   0 violations  718 cells in, 565
                                                                      out, 44 repaired
Grade bank (``10_eco``)     +16.43 ps       +14.59 ps   -             21 swaps
Grade top (``11_eco``)      +15.09 ps       +12.89 ps   -             41 swaps
Six-bank top (``9_eco``)    +40.18 ps       +10.42 ps   0 violations  no repair needed
==========================  ==============  ==========  ============  ================

The top's synthesis holds 6,602 flops (24 more than before, 6,490 of them
on the core clock's spine chain) and 24,035 cells. The counter clear
stage's removed-cell list changed with the new top and is committed again
as ``signoff/pra_top_counter_clear.removed.toml``; its goals (900 cells
added, 750 removed, 2,100 nets) hold. The sign-off runs of these layouts
are in make_signoff_2.
