counter_clear_bench_1: testbench of the counter clear, patched and release RTL
==============================================================================

1. Change under test
--------------------

From release 1.1 a ring write of any data to ``GRANTS``, ``REFUSALS``,
``RELEASES``, ``RELEASES_NOT_FOUND``, ``HOLDS`` or ``REJECTS`` (0x08 to
0x0D) clears that counter in every state of the slice and answers 0x01
with data 0. The clear takes effect at one core edge after symbol 5 of its
frame is in the slice's input register and before symbol 14 is. The
counter then holds the increment of that edge, and the events of one core
cycle are never split. A grant that transferred at least 8 core cycles
before symbol 5 is erased, and an event of a request taken after symbol 14
is counted. Writes of ``OCCUPANCY_b`` still answer 0x02, and writes of
0x05 to 0x07 and 0x0E to 0x0F still answer 0x03.

The testbench and reference model changes are the patches
``eco/counter_clear/tb.patch`` and ``eco/counter_clear/model.patch`` of
commit a17770c. The model answers 0x01 on a write to 0x08 to 0x0D and does
not take it as a change of the key or range. The ring run takes the status
of each counter write from the model, and the new run ``+test=counter_clear``
tests the rules above.

2. Runs
-------

Each run was made with ``eco/counter_clear/bench.mk`` (commit d365784) on
patched copies in ``build/cc``, once built by Verilator 5.046 as the
sign-off bench builds it (``--binary --timing``, ``-O1``) and once in the
four-state simulator through the ``simulate`` recipe of ``tools/tools.mk``.
The machine was shared with other work. The commands were::

   make -f Makefile -f eco/counter_clear/bench.mk cc-bench CC_RTL=build/cc/rtl
   make -f Makefile -f eco/counter_clear/bench.mk cc-bench-release

The patched RTL is release 1.0's ``rtl/`` with ``pra_config.v`` replaced by
the version of the change (SHA-256 beginning ``89ba6e7744a58dc9``). The RTL
patch is not yet in ``eco/counter_clear``, so ``make cc-rtl`` was not run.
The release RTL is ``rtl/`` of commit 5a96571.

3. The counter_clear run
------------------------

The run keeps a log of every counted event with the edges at which its
request and its grant transferred. Each clear and each read is judged
against every effect edge that its frame's window allows. A read is judged
with the same window and lag bound as a clear, because its access also lies
between symbols 5 and 14. Where the grant links stay ready, the value must
also come from a cut between two delivery edges, so a split of one cycle's
pair fails. The steps and the rules they check are given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Step
     - Checked
   * - Idle slice, all six counters above 0
     - 0x03 on 0x05-0x07 and 0x0E-0x0F and 0x02 on ``OCCUPANCY_b``, with every counter unchanged. Clears to another slice pass unchanged. Each clear answers 0x01 with data 0 and leaves 0, the others unchanged.
   * - 64 clears of ``GRANTS``, two grants in every cycle
     - Each read in the next frame lies in the window and splits no pair. Symbol 5 is stepped through each eighth of the core period (8 clears each). ``OCCUPANCY_b`` is written during the allocations.
   * - 6 clears of ``GRANTS``, lane 0 alone
     - clears in cycles of one event
   * - 4 clears each of ``REFUSALS``, ``RELEASES``, ``RELEASES_NOT_FOUND`` and ``REJECTS``
     - pair streams of the counter's own event; no lane drops ready in the streams without commits
   * - 2 clears of ``HOLDS``, a hold every other cycle
     - window bounds
   * - One clear of each counter, reserved opcodes on both lanes
     - neither lane drops ready in any cycle
   * - Clears while disabled, then an enable
     - 0x01, and the enable keeps every claim
   * - Clear in the SRAM clear of an enable sequence
     - 0x01 with ``BUSY`` read, 276 cycles with and without the clear
   * - Six clears in the drain of an enable sequence
     - 0x01 with grants queued behind stalled links
   * - Two clears in the clear after a core reset
     - 0x01 (or 0x04 for the first), lanes back at the same edge
   * - A clear at each core cycle from -4 to 19 around the end of a core reset
     - 0x01 or 0x04 with data 0, counters 0 afterwards
   * - Clear in the first ring cycle after a ring reset
     - parsed, 0x01, counter 0
   * - Ring reset before symbol 5 and after symbol 5
     - before: no effect; after: 0 or unchanged, and a repeat answered 0x01 leaves 0
   * - Core clock stopped from 2 cycles after symbol 5 to after symbol 14
     - 0x05, later reads 0 or unchanged, and a repeat answered 0x01 leaves 0
   * - 20 reads and clears at random points, mixed traffic, grant links ready in 70 % of cycles
     - Each read lies in its window. The reads before the clears plus the last read equal the counted events less those between each read and its clear, within the windows.

4. Results
----------

Every run passed on the patched RTL in both simulators. The times of the
runs are given in the following table.

================================================================  =============  ==============
Run                                                               Verilator (s)  Four-state (s)
================================================================  =============  ==============
``+test=directed``                                                0.4            1.9
``+test=races``                                                   2.1            4.0
``+test=empty_banks``                                             1.7            3.8
``+test=random +seed=1``                                          0.9            2.9
``+test=random +seed=2``                                          1.4            3.5
``+test=ring``                                                    2.2            4.7
``+test=resets +verilator+rand+reset+2 +verilator+seed+2``        2.9            5.3
``+test=workload``                                                4.4            8.5
``+test=port_range``                                              1.3            2.7
``+test=commit_gaps``                                             2.0            3.8
``+test=write_buffer``                                            1.6            4.6
``+test=reset_cycles +verilator+rand+reset+2 +verilator+seed+3``  1.5            2.3
``+test=counter_clear``                                           8.7            8.7
All thirteen                                                      31.1           56.7
================================================================  =============  ==============

The new run simulates 74 us (69,330 core cycles), checks 50,194 grants
and 14,787 ring symbols and makes 27 core resets. The Verilator build of
the patched bench took 1,472 s on four jobs. Lines from the run::

   symbol 5 phase of the clears, by eighth of the core period: 8 8 8 8 8 8 8 8
   enable sequence: 276 cycles with a counter clear, 276 without
   clears -4.8 to 18.9 core cycles after a core reset: 7 done, 17 in reset
   clear cut after symbol 5: GRANTS reads 0 of 223
   clear answered 05: GRANTS reads 10 of 10
   GRANTS: 2 clears, reads add up to 4663 of 4815 to 4815 events from 0, 50 to 259 between a read and its clear
   BENCH PASS

With each read after a clear raised by 1 in a copy of the testbench, the
run failed at the first read of the sweep, inside the window bounds::

   BENCH FAIL cycle 24451 (26064300): read after clear 0 in the GRANTS stream: GRANTS reads 189,
   which no pair of effect edges gives without splitting one cycle's events

5. Release 1.0
--------------

The new run failed on release 1.0's RTL in both simulators, as it must, at
the first clear on the idle slice (0.5 s and 1.3 s). The ring run of the
patched bench fails there too, at its first counter write::

   BENCH FAIL cycle 5234 (5579300): clearing write of 9f6ffac5 to RELEASES gave status 02, expected 01
   BENCH FAIL cycle 4431 (4723900): write of 00000055 to register 08 gave status 02, expected 01

6. Findings and what is not checked
-----------------------------------

No behaviour of the patched RTL disagreed with the rules. Both outcomes
that the rules leave open were seen once each: a clear cut by a ring reset
after symbol 5 took effect, and a clear answered 0x05 did not.

* A clear that drops the increment of its own edge cannot be told from a
  clear one edge later at the ports, because both leave the same counts
  from the next edge on. Only an assertion on the counter inside the
  configuration unit can catch it, and the bench may not reach inside the
  design.
* The wrap at 2^32 is not reached, since it needs a deposited counter value.
* Under stalling grant links the scoreboard cannot place holds, so the sum
  check of ``HOLDS`` in the mixed traffic only bounds it (0 to 57 events).
* The sign-off bench allows twelve runs, and ``designs/pra_top.json`` already
  has twelve, so the new run cannot be added as a thirteenth there. With it
  the Verilator runs take 31.1 s of the 40 s allowed.
* Verilator 5.046 pushed elements of an array of queues (``x[i].push_back``)
  into the wrong queue in a task that waits, so the run keeps one queue of
  records instead.

Later change
------------

The sign-off bench takes at most twelve runs, and release 1.0 has twelve,
so the ECO's configuration failed its design check with the thirteenth
(``fail bench/runs: 13 runs (at most 12)``). The patch now runs the counter
clear steps at the end of the ring run, after an enable that clears the
ring steps' key and range writes (without it the steps' own enable erased
every claim, ``claim lost by an enable after counter clears``), and no
longer selects them by a run of their own, which had made the simulator
inline them twice. The combined ring run passed in the four-state simulator
on the patched RTL; the Verilator runs are the bench check of the ECO's
sign-off runs (ci_2: 17 of 17 items).
