counter_clear_bench_2: counter clear bench with fewer inlined copies
====================================================================

1. Change
---------

Verilator inlines every call of a module task into the bench's one
``initial`` block, so each task of the counter clear steps was copied
once for each call site along its call tree. ``clear_in_stream`` alone
had eight call sites, and ``check_event_counters``, ``counter_sync`` and
``read_counter`` were copied 18 to 47 times. The rewritten
``eco/counter_clear/tb.patch`` makes three changes.

* The steps run from a table (``clear_plan``) in one loop, which calls
  each step task once. ``check_counters``, ``check_event_counters`` and
  the idle read of ``CTRL`` are flags of a step and run from the same
  loop. Steps that had such a check in their middle are split in two.
* Judgements that touch no signal are methods of the class
  ``counter_book``, which also keeps the logs and edge times. Class
  methods are not inlined. They keep their failures in a queue, and the
  calling task reports them with ``fail`` before it waits again, so the
  messages come at the same cycle and in the same order.
* The disable and enable between the ring steps and the counter clear
  steps moved from the ``ring`` case of the main block into the table.

The stimulus, the checks, their messages, the random draws and their order
are unchanged. The model patch, the RTL patch and the run names are
unchanged. The patch is a plain ``diff -u`` of release 1.0's
``tb/pra_top_tb.sv`` and applies with ``patch -p1`` as before.

2. Compile size and time
------------------------

Both benches were built by ``eco/counter_clear/bench.mk`` on the patched
RTL, the old one from a copy of the committed patches of commit 3ce2b44
in ``build/cc_old`` and the new one from commit 1a105dd::

   make -f Makefile -f eco/counter_clear/bench.mk cc-bench CC_BUILD=build/cc_old CC_PATCHES=build/old_patches
   make -f Makefile -f eco/counter_clear/bench.mk cc-bench

The time of each compile was taken by a wrapper in ``OBJCACHE``. The
machine was shared with a sign-off run, so its load average was 3 to 5
during the old build and 9 to 15 during the new one. The two largest files
were then compiled again at the same time, with the same command, beside
the same load (8.9 to 10.0). The figures are given in the following table.

=================================================  ==============  ==============
Figure                                             Old patch       New patch
=================================================  ==============  ==============
``Vpra_top_tb_pra_top_tb__1.cpp``, bytes           8,985,425       6,357,927
Lines of the ``initial`` block's coroutine         122,641         86,059
Compile of that file in the build, s               696             343
Compile of that file, both at once, s              700             307
Build and 26 runs of ``cc-bench``, wall time       12 min 28 s     6 min 43 s
=================================================  ==============  ==============

Release 1.0's bench, only verilated with the same options, gives a largest
file of 5,496,454 bytes with a coroutine of 74,811 lines. The patch now
adds 11,248 lines to it, against 47,830 before.

The Verilator ring run took 5.2 s in the new build and 4.7 s in the old.
Run three times each, one after the other on one core, the old binary
took 4.3 to 4.7 s and the new one 4.5 to 4.7 s.

3. Checks
---------

The checks were run on the new patch with the commands below. The first
three were also run with the committed patch, with ``CC_PATCHES`` set to
a copy of it and build folders of their own, for comparison. The
release and fault commands added ``+test=ring`` to the new runs, because
the counter clear steps run only in the ring run. The results are given in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Check
     - Result
   * - ``cc-bench`` on the patched RTL
     - The twelve bench runs passed in Verilator and in the four-state
       simulator. ``+test=counter_clear`` failed in both, as it does with
       the committed patch (see section 5).
   * - ``cc-bench-release``
     - Failed as it must, with the same BENCH FAIL lines as the committed
       patch.
   * - Fault ``counter_clear_lane_0_only``
     - The ring run failed in both simulators, at the same cycles and with
       the same messages as with the committed patch.
   * - Fault ``counter_clear_release_1_0_rtl``
     - The ring run failed in both simulators, as on release 1.0's RTL.
   * - Logs before and after
     - The same, apart from the source line of ``$finish`` and Verilator's
       time lines.

The commands were::

   make -f Makefile -f eco/counter_clear/bench.mk cc-bench
   make -f Makefile -f eco/counter_clear/bench.mk cc-bench-release CC_BUILD=build/cc_rel \
        CC_NEW_RUNS="+test=counter_clear +test=ring"
   make -f Makefile -f eco/counter_clear/bench.mk cc-bench CC_BUILD=build/cc_f_lane0 \
        CC_RTL=build/faults/lane_0_only/rtl CC_LABEL=lane_0_only CC_OLD_RUNS= \
        CC_NEW_RUNS="+test=counter_clear +test=ring"

The fault copies are ``build/cc/patched/rtl`` with the fault patch applied
by ``patch -p4``, and the second fault was run like the first. Its
``pra_config.v`` is byte for byte release 1.0's, and the other files of
the patched copy equal release 1.0's too, so it is the same RTL as
``cc-bench-release``.

Release 1.0's RTL and the second fault fail the ring run at its first
counter write, in the ring steps before the counter clear steps::

   BENCH FAIL cycle 4431 (4723900): write of 00000055 to register 08 gave status 02, expected 01

The first fault fails at the first read of the 64 clears of ``GRANTS``,
at cycle 46050 in Verilator and 46111 in the four-state simulator::

   BENCH FAIL cycle 46050 (49088900): read after clear 0 in the GRANTS stream: GRANTS reads 187,
   which no pair of effect edges gives without splitting one cycle's events

4. Logs
-------

All 26 logs of ``cc-bench`` were compared with those of the committed
patch, with the build folder's name made equal. The four-state logs are
the same line for line. A Verilator log differs at most in the source line
of ``$finish`` (4137 before, 4322 now, because the patch is longer) and in
the wall and CPU time lines. The ring run's log, with its steps, counts
and summary lines, and the failing ``counter_clear`` log are among them.

5. Not checked and open
-----------------------

* ``eco/counter_clear/bench.mk`` still lists ``+test=counter_clear`` as
  its new run, which the bench has not selected since commit ea24356. So
  ``cc-bench`` fails that run with ``unknown test counter_clear`` before
  and after this change, and ``cc-bench-release`` fails on release 1.0's
  RTL for that reason alone. The make file was not changed here; with
  ``CC_NEW_RUNS := +test=ring`` both targets would check the clear steps.
* On release 1.0's RTL the ring run stops before the counter clear steps,
  so the release check and the second fault do not reach the rewritten
  code. The first fault does.
* The sign-off run, CI and the checks that build the bench for coverage,
  gate simulation and mutants were not run. Seeds other than the default
  were not run.
* The compile times were taken on a shared machine and vary with its
  load.
