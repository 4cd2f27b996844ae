============================
Quzhou-PRA design review
============================

.. sectnum::
   :suffix: .

Review table
============

The plan of Quzhou-PRA was reviewed before any design work by readers who had
only the requirements and the plan, and who worked concrete cases through it.
Each finding below was shown with a failing case, and the plan was fixed. Rows
DR-1 to DR-13 are the findings of the review of the plan. Rows DR-14 to DR-16
are the cases of a second review of the plan, which led to its amendments A,
B and C. Rows DR-17 to DR-27 are the findings of a review of those amendments,
made in the same way by readers who had only the requirements, the plan and
the amendments. Rows DR-28 to DR-32 are the findings of a review of a
proposed change to the split of the skew limit, made by a reader who had only
the requirements and the changed clocking sections; the change was withdrawn
and the split restated. Rows DR-33 to DR-38 are the findings of a review of
the release 1.1 change that clears the event counters by a ring write, made
by a reader who had only the requirements, the specification and the change
request. Rows DR-39 to DR-45 are the findings of a review of the
release 1.2 changes to the testbench and reference model, made by a reader
who had only the requirements, the interface specification and the changes,
and who asked whether a slice that keeps a stale claim, issues on the wrong
half, refuses with a free port or misorders a same-port race between the
lanes could now pass. Rows DR-46 to DR-51 are the findings of the review of
the plan of the six-bank derivative ``pra_top_6bank``, whose design and
runs are given in the Quzhou-PRA specification, section 10. Rows F2 to F4
are findings of the protocol models, whose other
findings confirmed DR-1 and DR-6 or showed that a case cannot arise. The
Quzhou-PRA specification includes all fixes.

The rows are given in the following table. The last column names the
testbench run, protocol model run, planted fault or layout run that covers
each row, with its result. The runs, models and planted faults are described
in the Quzhou-PRA specification, section 9. A row marked "passes" has run and
passed.

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - A request with the same tuple as another, taken three cycles after it,
       matched the write buffer before the first commit arrived and was decided
       outside a three-cycle winner table, so one port was granted twice.
     - serious
     - Visibility is defined at the cycle-4 match, which also covers the
       commit input register. W = 4, plus 2 per pair of register stations,
       derived in the Quzhou-PRA specification, section 3.2.
     - races run, same-tuple pairs 0 to 8 cycles apart on both lanes:
       passes. Protocol and pipeline model runs: pass, and a winner table of
       three cycles fails with a tuple granted twice. Planted fault
       ``winner_table_short``: caught by races.
   * - DR-2
     - A release-pair hold or an almost-full stop held issue while ready still
       counted only grant places. A further request overwrote a held one, its
       grant place leaked, and the lane deadlocked once all places had leaked.
     - serious
     - Two-entry skid register per lane. Ready requires a free skid entry and
       a reserved grant place.
     - races run, release pairs colliding in each cycle and one bank's
       write buffer filled, one grant per tag: passes. Pipeline model buffer
       run: passes.
   * - DR-3
     - After a key write in mid-traffic, a tuple claimed under the old key
       hashed to another bucket, was granted a second time, and its release
       returned not found for ever.
     - serious
     - Key and port range are writable only while the slice is disabled, and
       refused otherwise. Enabling reruns the SRAM clear.
     - ring run, key write in mid-traffic, then repeats and releases of
       earlier tuples: passes
   * - DR-4
     - With lane 1's release held, a stream of colliding lane 0 releases kept
       lane 1 waiting without bound, and a younger lane 0 allocation of the same
       tuple was decided before the older held release.
     - serious
     - On a release collision both lanes hold their next request for one
       cycle, so the lanes stay paired by age.
     - races run, lane 0 release stream against a held lane 1 release,
       and a same-tuple allocation behind a held release, with the wait
       bounded: passes. Pipeline model runs with the release hold: pass.
       Planted fault ``release_hold_dropped``: caught by races.
   * - DR-5
     - The protocol was hashed, so a UDP allocation could be granted a public
       address, port and destination already granted to TCP.
     - serious
     - Bucket and fingerprint cover the public address index, the public port
       and the destination address and port. The protocol is carried only.
     - directed run, TCP then UDP on one tuple and seed: passes
   * - DR-6
     - Two releases of one claim a cycle apart both read the slot as valid
       before the first free landed, both returned released, and the
       occupancy counter fell below the true count.
     - serious
     - The winner table records each decision with its opcode and slot, and
       its youngest matching entry overrides the probe, so a pending free turns
       a later release into not found.
     - races run, double releases 0 to W + 1 cycles apart, same lane
       and across lanes, after claims in flight and landed: passes. Pipeline
       model runs: pass, and a free in the table that is ignored fails.
   * - DR-7
     - A core reset cleared the held read data while the acknowledge was still
       crossing, and the ring completed the read with value 0 and good status.
     - serious
     - The held read data register is outside the core reset. The Quzhou-PRA
       interface specification, section 9.1, states what a read cut by a core
       reset returns.
     - resets run, four-state ring read with ``rst_n`` asserted at every
       core cycle from 2 before the acknowledge to 3 ring cycles after it:
       passes. Planted fault ``answer_data_reset``: caught by resets.
   * - DR-8
     - The registered ready stayed high through the synchronizer cycles, and a
       request was taken into registers that were in reset.
     - serious
     - ``req*_ready`` and ``gnt*_valid`` are forced low by the synchronized
       reset. Requests taken in the synchronizer cycles are dropped without a
       grant, as specified.
     - resets run, ``rst_n`` in mid-traffic at every phase with valid
       held high, tags counted against grants: passes. Planted fault
       ``ready_in_reset``: caught by resets.
   * - DR-9
     - At the spine edge the north corridor carried the probes and full commits
       of four banks, 452 wires against 583 tracks in 16 um, before the ring,
       scan, clock trunk and via stacks.
     - serious
     - Commits enter the banks on the south edge and name their probe by a
       tag. Both corridors are 14 um. The Quzhou-PRA specification, section
       5.4, keeps the count of wires against tracks.
     - global route of top_route_1 and trial routes of top_place_1 and
       top_place_6, with the bank abstracts: no overflow in any region, both
       corridors included
   * - DR-10
     - With the grant registers at the end of a 550 ps tree, the 430 ps output
       budget missed by about 57 ps, and the request inputs missed hold.
     - serious
     - Request and grant registers sit next to their pins and are clocked
       within 30 ps of the mean arrival. The skew limit is split as 40 ps
       between banks, 40 ps inside a bank and 20 ps between spine and banks,
       each read on the arrivals midway between early and late.
     - flat_timing_1 at SS and FF with parasitics: ``req*`` setup
       +41.1 ps and hold +17.7 ps, ``gnt*`` setup +219.1 ps and hold
       +46.6 ps, worst of the functional corners. Port registers -7.0 to
       +12.1 ps off the mean arrival at SS (top_route_1). Skew across the
       hierarchy 42.1 ps; the spine's sinks reach 4.9 ps beyond the bank
       sinks' range at SS and none at FF, against the 20 ps share
       (flat_timing_3).
   * - DR-11
     - Counted from transfer to transfer, the plan had one spare cycle against
       the 10-cycle limit, not two, and a pair of register stations costs two.
     - minor
     - A grant bypasses the empty queue, which gives 8 cycles. The plan allows
       one station pair at most.
     - directed run, single request on an idle slice: passes, grant at
       8 cycles (bank_signoff_3)
   * - DR-12
     - A bank of 118 x 140 um gave 52.2% utilization, and eight banks overran a
       strip of 1,032 um.
     - minor
     - The bank outline is solved from its synthesis, 105.192 x 140 um
       (bank_synth_1), and the strip is 1,009.26 x 168.21 um (6.00:1) with the
       spine taking the rest of the width (top_place_1).
     - floorplan check on bank_place_1 (54.8% utilization, every
       target passed), strip figures of top_place_1, routed bank at 56.2%
       (bank_signoff_3)
   * - DR-13
     - With banks of 24,000 cells, choosing the bank count on cells alone gave
       six banks and 160,000 cells, leaving 24 SRAMs and 49,152 claims against
       the 32 SRAMs of the scope, with nothing in timing or floorplan forcing
       it.
     - minor
     - The bank count is chosen on cells and SRAMs together. With 15,141 cells
       per bank and 23,829 at the top, eight banks give 144,957 cells and 32
       SRAMs, six give 114,675 and 24, seven 129,816 and 28, so
       ``NUM_BANKS`` is 8.
     - bank_place_1 and top_place_1 (cells), specification section 7
   * - DR-14
     - With both lanes allocating in each cycle into empty banks, lane 1's
       candidate in a bank fell in the SRAM of lane 0's candidate with another
       row in about one case in four. Lane 0 kept the SRAM, so lane 1 lost two
       of its eight candidates on average and tried fewer than six ports in
       about one request in three.
     - serious
     - Amendment A, revised by DR-17 and DR-18. The half of a port selects the
       SRAM pair of its bank, and two allocations issued together take
       opposite halves, so allocations never collide with allocations.
     - empty_banks run: passes, with no refusal, two allocations per
       cycle (bank_signoff_3), both halves filled by alternating lanes, and no
       dropped-candidate counter left in the design. Planted fault
       ``half_beside_release``: caught by races.
   * - DR-15
     - Writing the enable reran the clear at once. Grants still queued behind
       a low ``gnt*_ready`` were delivered after the clear had erased their
       claims, so the session engine held ports that the slice could grant
       again.
     - serious
     - Amendment B. The enable sequence holds the lanes and waits until the
       pipeline, all write buffers and commit registers and both grant queues
       are empty before it clears or sets ``ENABLE``.
     - ring run, enable with grants queued and ``gnt*_ready`` low, all
       grants of the old claims transferred before the lanes reopen: passes.
       Planted fault ``enable_skips_grant_queue``: caught by ring.
   * - DR-16
     - An answer sent as a frame of its own met a frame forwarded from the
       previous slice in the same ring cycles, so the node had to buffer or
       drop one of them.
     - serious
     - Amendment C. The addressed slice answers in place, in the status and
       read data symbols of the same frame, with a fixed forwarding delay of
       two ring cycles and eight wait symbols to cover the crossing.
     - ring run, back-to-back frames to this slice and to others, one
       idle symbol apart, forwarded unchanged and answered in place: passes
   * - DR-17
     - The half came from a flop that toggled in each cycle. With lane 0
       issuing on even cycles and lane 1 on odd ones, every claim fell in
       half 0, so half of each bank was never used and 60% occupancy could not
       be reached.
     - serious
     - An allocation takes the half opposite to the other lane's probe of the
       same cycle, and its own hash bit ``par(S & QMASK)`` when the other lane
       issues no probe.
     - empty_banks run, alternating lanes filling both halves evenly:
       passes. Workload run: passes, 1.737 allocations per cycle at 60%
       occupancy (bank_signoff_3).
   * - DR-18
     - A release and an allocation candidate of the other lane in one SRAM
       still dropped the candidate, in about a quarter of such cycles, so the
       allocation tried seven ports instead of eight.
     - serious
     - An allocation takes the half opposite to a release of the other lane,
       so no candidate is ever dropped. ``DROPPED_CANDIDATES`` is replaced by
       ``HOLDS``, which counts release collisions.
     - races run, a release and an allocation in one cycle in each
       bank, all eight candidates probed: passes. Planted fault
       ``half_beside_release``: caught by races.
   * - DR-19
     - A ring node leaving reset in the middle of a frame forwarded the rest of
       it, and the next slice parsed a data symbol (0x4D) as the header of a
       write to slice 4. Frames of the wrong length were not defined.
     - serious
     - After reset the node sends idle symbols until it has received an idle
       symbol, and parses only frames that start after one. Its symbol count
       saturates, and answer symbols are overwritten only with the frame bit
       set. A check symbol was not added, and the specification lists its
       absence as a limit.
     - ring run, ring reset in mid-frame, short and long frames:
       passes
   * - DR-20
     - A reset of either domain could repeat an access or misreport it. With a
       short core reset the in-reset flag reached the ring side at about
       18 ns and the lowered request reached the core at about 27 ns, after a
       10.7 ns reset had ended, so a write was performed and reported failed.
     - serious
     - Four-phase handshake. The core serves a request only after it has seen
       it low after reset, and the ring side ends its access on the in-reset
       flag and starts no access while the acknowledge is high. ``rst_n`` lasts
       at least 32 core cycles and ``ring_rst_n`` at least 8 ring cycles.
     - resets run, each reset at its minimum length in each cycle of a
       ring crossing: passes
   * - DR-21
     - Each enable cleared all claims, even without a change of the key or
       range, so live sessions were granted again and their stale releases
       freed unrelated claims (about 6 in 39,322 at 60% occupancy).
     - serious
     - The enable clears only after a write of the key or range. The session
       table engine must drop the slice's sessions before such an enable. An
       epoch in the grants was not added, and the specification lists it as a
       limit.
     - ring run, enable with and without a write of the key or range:
       passes
   * - DR-22
     - Writes of ``ENABLE`` during the enable sequence were undefined, and the
       ring master could not see the sequence.
     - minor
     - The write of 1 is answered when the sequence starts, ``BUSY`` shows it,
       a further 1 has no effect and a 0 aborts it.
     - ring run, writes of ``CTRL`` while ``BUSY``: passes
   * - DR-23
     - A core reset alone silently restored the reset key and range and
       enabled the slice.
     - minor
     - Sticky ``RESET_SEEN`` bit in ``CTRL``. The reset range excludes port 0.
       The slice still comes up enabled, and the master must check the bit.
     - resets run and ring run: pass
   * - DR-24
     - The rule that ports stay inside the range was not enforced, and
       releases outside it were probed.
     - minor
     - None needed. An invalid range is refused at enable, a release outside
       the range is not found without a probe, and the reset range excludes
       port 0.
     - port_range run: passes
   * - DR-25
     - With six banks the range could not cover the port space (top port
       49,151) and could start only on multiples of 12 ports.
     - minor
     - None. Only eight banks are built, and the specification states the
       limit for six and seven.
     - none, six and seven banks are not built
   * - DR-26
     - The counters were not defined across disable and enable.
     - minor
     - A clear zeroes only the occupancy counters. The others are zeroed only
       by a core reset, and ``REJECTS`` counts rejected requests.
     - ring run, counters across disable and enable: passes
   * - DR-27
     - With a GF(2)-linear hash the key only added a constant, so the pairs of
       tuples that collide did not depend on the key.
     - minor
     - The tuple XOR the key passes through a chi layer before the linear
       hashes.
     - directed run, worked example and check values of the interface
       specification, section 4: passes
   * - DR-28
     - A split of 30 ps between bank instances, 40 ps inside a bank and 30 ps
       between spine and banks was proposed from a spine-to-bank figure of
       22.0 ps. With 30 ps allowed, the latest copy at FF (``bank[0]``, 11.7 ps
       of hold on a spine-to-bank path at 13.9 ps of offset) could reach
       -4.4 ps of hold.
     - major
     - The split stays 40, 40 and 20 ps. The spine's share guards hold on the
       spine-to-bank paths at FF (Quzhou-PRA specification, section 4.2).
     - flat_timing_3, boundary hold at FF: worst +17.5 ps on the spine-to-bank
       paths and +11.7 ps on ``scan_in`` into ``bank[0]``: passes
   * - DR-29
     - The 22.0 ps figure took the spine's mean against the earliest bank
       mean, which counts the spread of the trunk taps a second time. Read as
       the plan states the share, the spine's sinks lie 4.9 ps beyond the
       range of the bank sinks at SS.
     - major
     - Every share is read on the arrivals midway between early and late:
       the spread of the bank means, the spread inside one bank, and the
       spine's reach beyond the bank sinks' range.
     - flat_timing_3: 16.5 and 21.0 ps, 20.7 ps, 4.9 ps and none, at SS and
       FF: passes
   * - DR-30
     - A spine 30 ps beyond the latest bank sink (568.1 ps at SS) would lie at
       598 ps, over the 595 ps insertion limit.
     - minor
     - Removed with DR-28. At 20 ps the spine may reach 588 ps.
     - flat_timing_3, latest spine sink 574.7 ps: passes
   * - DR-31
     - The plan did not say whether the 100 ps limit compares midway arrivals
       or early against late arrivals, which at SS differ by the 5% derate.
     - minor
     - The skew budget is read on midway arrivals. The derate is applied to
       every timed path, so variation is covered by the slack of each path.
     - flat_timing_3 and top_signoff_3 setup and hold with the derate: passes
   * - DR-32
     - The plan gave the trunk balance as 10 ps between bank pins, while the
       routed trunk spreads 16.5 ps at SS and 21.0 ps at FF.
     - minor
     - The 10 ps is stated as the target at clock tree synthesis on placement
       estimates, with the routed spread given beside it. A stronger buffer
       ahead of the spine's root would bring the spine about 5 ps earlier; it
       was not needed and was not built.
     - flat_timing_3: 21.0 ps within the 40 ps share: passes
   * - DR-33
     - The change request answered a counter clear with status 0x00, which
       the status table reserves for a frame that no slice answered. A clear
       of ``GRANTS`` returns symbols 14 to 18 exactly as the master sent
       them, as does a frame that no node parses, so the master could never
       confirm a clear.
     - major
     - A performed counter clear answers 0x01 (done) with data 0, as every
       other performed write (interface specification, Counters and
       Register map).
     - ring run with the counter clear steps, every clear expects 0x01 and
       data 0 (counter_clear_bench_1): passes
   * - DR-34
     - "The core cycle in which the clear takes effect" was not placed
       against the frame, and counters lag their events, so two grants at
       one edge could read 0 or 2 after a clear at the next.
     - minor
     - The clear takes effect at one core edge between symbol 5 and symbol
       14 of its frame. The counter then holds the increment counted at that
       edge, and the events of one core cycle are counted together, on one
       side of it.
     - 64 clears of ``GRANTS`` with symbol 5 stepped through each eighth of
       the core period, each value within the window and never splitting
       one cycle's pair (counter_clear_bench_1): passes
   * - DR-35
     - A clear answered 0x05 with the core clock stopped can still take
       effect after its answer, and the request did not say what the master
       concludes.
     - minor
     - After a short frame or 0x05 the outcome is unknown, and the master
       repeats the clear until it is answered 0x01. No new status code is
       added, so the answers of release 1.0 keep their meaning.
     - a clear answered 0x05 with the core clock stopped, and ring resets
       cutting a clear before and after symbol 5, each repeated
       (counter_clear_bench_1): passes
   * - DR-36
     - Events between a read of a counter and its clear are in neither
       value: with both lanes granting in every cycle, up to 186 grants fall
       between two frames.
     - minor
     - Stated in the specification. A clear answers data 0, as requested,
       and a master that needs exact totals reads without clearing and takes
       differences modulo 2^32. A read-and-clear was not adopted, because it
       changes the answer data of a write.
     - 20 reads and clears at random points under stalling links, whose
       values add up to the scoreboard's count (counter_clear_bench_1):
       passes
   * - DR-37
     - "Clear" already names the SRAM clear of an enable sequence and of a
       core reset. The sentence that the other counters keep counting across
       a clear became wrong, and "enabled or not" left ``BUSY`` = 1 open.
     - minor
     - The operation is named a counter clear and is performed in every
       state, ``BUSY`` included. It changes no other register, claim,
       ``OCCUPANCY_b``, ``CTRL`` bit, ``req*_ready`` or grant.
     - clears during the drain and SRAM clear of an enable sequence and at
       each cycle around the end of the clear after a core reset, lanes
       ready in every cycle of every clear (counter_clear_bench_1): passes
   * - DR-38
     - The request named no test. The ring run expects 0x02 on a counter
       write and fails on the patched RTL, and without a new run no mutant
       of the clear logic could be caught.
     - minor
     - The testbench change is a patch in eco/ whose counter clear steps
       run in the ring run, and the ECO's sign-off configuration plants the
       released ``pra_config.v`` and a clear that drops lane 1's event of its
       cycle. A clear that drops the increment of its own edge is not
       planted, because at the ports it reads as a clear one edge later,
       which the window of DR-34 allows. Release 1.0 keeps its own tests.
     - counter_clear_bench_1: the steps fail on release 1.0's RTL, and a
       bench that adds 1 after a clear fails; faults
       counter_clear_release_1_0_rtl and counter_clear_lane_0_only in the
       ECO's sign-off run
   * - DR-39
     - The first change for lane readiness took a lane as no longer exact
       whenever its ``gnt*_ready`` was low, also with no valid grant. A lane
       0 release held at issue then counted as possibly decided, so a lane 1
       release of the same claim, answered not found while lane 0's later
       release was answered released, passed where the released bench
       failed it.
     - minor
     - Only a grant that is valid and held back by its own ready at an edge
       changes the model's view of that lane (``note_held``).
     - sweep mended of bench_mend_1 (320 random runs) and every run of the
       design files: pass
   * - DR-40
     - A grant held back on an exact lane was decided at exactly the edge
       before, but the first change took it as of uncertain order. The
       other lane's grant of that edge was then checked against both
       halves, so a wrong half or a refusal with a free port on the required
       half passed at the edge where a link stalls.
     - minor
     - The held grant's decision edge is kept in its record, so the other
       lane's grant is checked against its exact partner. A record keeps its
       decision edge once known, from an exact delivery or a held grant.
     - sweep mended of bench_mend_1 and every run of the design files:
       pass. Planted fault ``half_beside_release``: caught by races
   * - DR-41
     - With an entry at 0 claims removed by ``claim()`` as well, two
       releases of one claim answered released in uncertain order took the
       entry to -1, a later grant brought it back to 0, and the final
       consistency check passed, although the slice then held a claim that
       the model did not.
     - minor
     - A grant or release whose entry holds fewer than 0 claims in every
       order of the decisions before it fails the run. In the legal case, a
       release delivered ahead of the grant that it frees, the uncertain
       free raises the bound to 0.
     - sweep mended of bench_mend_1: pass. A slice that answers a lane 1
       release beside a lane 0 release of the same claim as released
       (bench_mend_1): fails
   * - DR-42
     - A plain stale claim, freed at the ports but kept in the SRAM, or
       never freed.
     - none
     - Unchanged by the release 1.2 changes: the slice skips the port, and
       ``OCCUPANCY_b``, the consistency check and later grants and releases
       of the tuple catch it.
     - a slice whose frees leave half 0's entries valid (bench_mend_1):
       every random run of seeds 1 to 16 at both periods and the races and
       workload runs fail
   * - DR-43
     - The ring clock's phase step was checked for a fault that it could
       hide. The stretched low phase comes before the clear frame is sent,
       so no answer window contains it. At 1,000.0 ps the steps after the
       sweep run with one phase to ``clk``, where the seed chose it before.
     - none
     - None needed. At 1,066.67 ps no step is taken.
     - ring run at 1,000.0 and 1,066.67 ps in the sign-off runs of the
       grade and of release 1.1: pass. Planted faults of the ring run:
       caught at both periods
   * - DR-44
     - The claim bounds only widen for a history effect whose order is
       sure, so swapped same-port outcomes of the two lanes pass whenever
       the two grants are delivered out of decision order. This is older
       than the release 1.2 changes.
     - minor
     - Not changed in release 1.2, because it is not a fault that failed a
       run. It is listed as a weakness of the model in the README.
     - races, with both links ready: pass, and planted fault
       ``winner_table_short`` is caught there
   * - DR-45
     - The changes were read for a removed or loosened check, a failure
       turned into a message and stimulus changed other than the ring
       clock's phase.
     - none
     - None found.
     -
   * - DR-46
     - At six banks a release splits its 16-bit port by 12, and the quotient
       takes 13 bits. With the quotient cut to the 12 bits of a block offset
       before the range check, port 50,000 with ``PORT_BASE`` 0 and
       ``PORT_BLOCKS`` 4,096 read as port 848 (block 70, half 1, bank 2),
       and its release freed a live claim of port 848.
     - serious
     - The range check is made on the full quotient before the cut, so a
       release of any port from 49,152 to 65,535 is outside every range and
       is answered not found without a probe. Stated in the Quzhou-PRA
       specification, section 10.2, and the interface specification,
       section 4.6.
     - port_range run at six banks, with releases of ports 49,151,
       49,152, 50,000 and 65,535, with the full range and with a range
       ending at 49,151, each against a live claim of the aliased port:
       passes. Planted fault
       ``tests/faults/six_bank/block_cut_12_bits.patch``, which cuts the
       quotient to 12 bits before the range check: fails port_range
       (``release answered with port 3301, request had 52453``)
   * - DR-47
     - At six banks a bank receives up to 2/6 commits per cycle instead of
       2/8, while its probe load stays at two probes per cycle. A queue
       model with one drain per bank grew without bound at a 3:1 mix of
       allocations to releases. Each SRAM has its own drain, so the model
       does not show the case, but the drain rate against 0.33 commits per
       cycle was never derived.
     - minor
     - The specification derives the drain rate at six banks from the
       per-SRAM drains and the cycles in which an SRAM has no probe, and
       states the worst case, in which the almost-full flag stops issue.
       The 3-bit rotation ranks banks 0 and 1 first for 1/4 of the
       requests each, so they take up to about 1/2 commit per cycle. This
       skew is stated as a known property, and their drain of 0.67 records
       per cycle is still above it (Quzhou-PRA specification, section
       10.4).
     - workload run at six banks (``make six-bank-bench``): passes with
       1.685 allocations per cycle against 1.5, grants by bank of 21.5,
       23.1, 17.4, 13.1, 12.3 and 12.5%, and 681 almost-full stop cycles
       over the run (12 at eight banks, same seed). release_heavy run at
       full lane rate with 90% and 100% releases: passes with no stop
       cycle in either window
   * - DR-48
     - The derivative's outline is not 6:1. Six banks would fit a 6:1 strip
       of 1,008 x 168 um with a spine of about 331 um, placed under 10%
       and leaving about 55,000 um2 unused.
     - none
     - No change. The derivative is built for a chip slot of its own, and
       the released slice keeps its strip.
     - floorplan check on the derivative's placed top (``make
       six-bank-check-floorplan``): passes, 737.154 x 168.210 um (4.38:1),
       433 of 433 signal pins on their sides, the request and grant pins
       within the middle thirds (245.7 to 491.4 um), channels of 10.008 um;
       ``make six-bank-check-floorplan-bad`` fails on a pin moved off its
       third and a 14 um channel
   * - DR-49
     - The plan gave two sets of floorplan figures, those of its first cut
       and those of the bank as built.
     - minor
     - The figures of the bank as built are used throughout, and the
       plan's first cut of the spine is the width as built (Quzhou-PRA
       specification, section 10.5).
     - six_bank_place_1 and six_bank_route_2 (60 um spine, as built),
       six_bank_place_2 and six_bank_route_1 (52 um spine)
   * - DR-50
     - The plan's first cut gave the spine 60 um, but sized at the released
       spine's own density it would be about 82 um wide, so the rule behind
       the width was not clear.
     - minor
     - The spine is sized so that its own cells, after the clock tree,
       the hold buffers and the repair, stand at the flow's placement
       target of 45% with no corridor overflow. The first cut of 60 um is
       kept (Quzhou-PRA specification, section 10.5).
     - six_bank_place_1: 60 um at 39.2% placed, no overflow in 15
       corridor regions. six_bank_place_2: 52 um at 41.7% placed.
       six_bank_route_1: 52 um at 50.1% routed with 4,855 hold buffers,
       8.21% of the top's cell area, over the limit of under 8%.
       six_bank_route_2: 60 um at 44.6% routed with 3,069 hold buffers
       (5.15%) and +86.1 ps of setup at SS, kept
   * - DR-51
     - Capture (``test_mode`` 1, ``scan_en`` 0) clocks every flop, the ring
       flops included, from ``scan_clk``, so the crossings that are
       asynchronous in func become timed paths in capture.
     - minor
     - The derivative's sign-off configuration times capture as a mode of
       its own beside func and shift, with the crossings timed as
       single-cycle paths (Quzhou-PRA specification, section 10.9).
     - the derivative's sign-off run in func, shift and capture
       (six_bank_signoff_2, SIGNOFF PASS): setup and hold slack passes in every mode at
       SS and FF. Flat capture timing with six banks
       (six_bank_flat_timing_2): setup +5,338.3 ps at SS, hold +9.8 ps at
       FF, ring to core hold +28.4 ps: passes
   * - F2
     - After a release hold or an almost-full stop, the issue stage pairs the
       heads of the two lanes whatever their acceptance cycles. A lane 0
       allocation accepted one cycle after a lane 1 release of the same tuple
       issued with it and was decided first.
     - minor
     - Decisions are ordered by issue cycle, lane 0 first within a cycle, and
       each lane in its own order. The relative order of two requests of
       different lanes in flight together is stated to be free, and both
       outcomes grant every tuple at most once (Quzhou-PRA specification,
       section 2.3, and interface specification, section 6).
     - pipeline model runs: pass, and a check by acceptance cycle fails as
       expected
   * - F3
     - The almost-full margin of 14 has no slack by count. In the pipeline
       model a buffer of 16 records fills exactly, and only the drain, which
       the flag does not credit, keeps it from overflowing. Under a sustained
       stop a request waited 35 cycles at issue.
     - minor
     - The buffer of 32 records and the threshold of 14 are kept. The 10-cycle
       latency is stated to hold without contention (Quzhou-PRA specification,
       sections 3.1 and 3.3).
     - races run, tuples chosen to fill one bank's write buffer: passes.
       Pipeline model buffer run: passes, and a margin of 13 overflows.
   * - F4
     - With four tags, a probe's tag table write landed on the edge at which
       the commit of the probe four cycles older read the same entry.
     - minor
     - At least five tags are needed. Eight are built, which leaves three for
       register stations.
     - pipeline model runs with 8 tags: pass, and 4 tags fail with a commit
       missing its entry
