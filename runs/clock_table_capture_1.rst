clock_table_capture_1: clock table with the scan capture scenes
===============================================================

1. Run
------

The clock table was built from the four func and shift scenes of release
1.0 (flat_timing_4) and the two capture scenes of flat_timing_capture_1,
with the top's final DEF of top_signoff_4 and the bank's abstract of
bank_signoff_5, all read from the release build folders. The script and
targets were those of commit a932896.

::

  make clock-table-capture FLAT_BUILD=.../flat_timing CAPTURE_BUILD=.../flat_timing_capture \
      TOP_SIGNOFF=.../signoff/pra_top BANK_VIEWS=.../pra_bank/views \
      CAPTURE_TABLE=build/clock_table_capture/clock_table.txt
  make clock-table-capture-bad CAPTURE_BUILD=build/capture_copy

The capture scenes are read with ``--capture``, which names their folder.
Without it the script reads the four scenes as before. ``make clock-table``
on a copy of the four release scenes printed and wrote a table byte-equal
to the release's ``clock_table.txt``, and ``make clock-table-bad`` failed on
its three cases as before. With ``--capture`` the first 216 lines of the
table are those of the four-scene table, and the capture part follows.

2. Limits in capture
--------------------

In capture ``scan_clk`` at 10,000 ps drives the core tree and the ring tree
together, and every register captures on one edge. Hold does not depend on
the period, so boundary setup and hold at SS and FF, the crossings between
the core and ring domains, and the skew across the hierarchy (100 ps) are
judged as in func. The skew is taken over every register, because the
flat run counts the 112 ring registers in the spine row (6,578 sinks).
Insertion is reported only, because its 595 ps limit is set for ``clk`` at
937.5 MHz and the chip balances ``scan_clk`` on the slice's own figures.
The shares 40, 40 and 20 ps are reported as in func. The table prints this
reason ahead of its capture verdicts.

3. Results
----------

Every judged limit is met in capture. The capture rows are given in the
following table in ps, with the insertion as the earliest early arrival at
FF and the latest late arrival at SS, and the skew as the spread of the
arrivals midway between early and late.

================  =====  ============  ============  =======  =======  =======  =======
Instance          Flops  Insertion FF  Insertion SS  Skew SS  Skew FF  Hold SS  Hold FF
================  =====  ============  ============  =======  =======  =======  =======
``bank[0]``       1,813  290.3         571.5         20.6     15.9     39.3     10.4
``bank[1]``       1,813  282.1         573.4         20.6     15.9     39.3     13.6
``bank[2]``       1,813  278.2         580.3         20.6     15.9     39.3     13.6
``bank[3]``       1,813  272.5         585.4         20.6     15.9     39.3     13.6
``bank[4]``       1,813  286.6         566.6         20.6     15.9     39.3     13.6
``bank[5]``       1,813  279.7         569.9         20.7     15.9     39.3     13.6
``bank[6]``       1,813  275.2         576.7         20.6     15.9     39.3     13.6
``bank[7]``       1,813  270.8         583.1         20.7     15.9     39.3     13.6
Spine with ring   6,578  278.2         592.0         19.9     19.8     23.5     12.7
Ring domain       112    288.1         573.3         2.4      3.5      -        -
================  =====  ============  ============  =======  =======  =======  =======

Every sink sees ``scan_clk`` 17.3 ps later than ``clk`` at SS (late) and
8.4 ps later at FF (early), the same in every copy and in the spine, so the
difference lies ahead of the core clock mux. The spread of the arrivals is
that of func, and the boundary figures of the eight copies equal those of
shift mode. The verdicts are the following.

::

  clock_table: NOTE insertion 592.0 ps, late at SS in capture, reported only (the 595 ps limit is that of clk)
  clock_table: PASS skew across the hierarchy 42.1 ps at capture_slow (limit 100); bank means apart 16.5 ps, inside a bank 20.7 ps, spine beyond the bank sinks 4.9 ps (shares 40, 40, 20); bank means -22.1 to -5.6 ps off the spine; ring registers 534.7 to 537.1 ps
  clock_table: PASS skew across the hierarchy 36.8 ps at capture_fast (limit 100); bank means apart 21.0 ps, inside a bank 15.9 ps, spine beyond the bank sinks 0.0 ps (shares 40, 40, 20); bank means -7.1 to +13.9 ps off the spine; ring registers 308.0 to 311.5 ps
  clock_table: PASS spine to bank hold at capture_slow worst +84.3 ps at bank[7].u_bank (control)
  clock_table: PASS bank to spine hold at capture_slow worst +115.6 ps at bank[3].u_bank (result)
  clock_table: PASS spine to bank hold at capture_fast worst +17.5 ps at bank[1].u_bank (control)
  clock_table: PASS bank to spine hold at capture_fast worst +43.0 ps at bank[7].u_bank (result)
  clock_table: PASS scan chain hold at capture_fast worst +10.4 ps at bank[0].u_bank (scan_in)
  clock_table: PASS core to ring hold at capture_fast worst +43.5 ps
  clock_table: PASS ring to core hold at capture_fast worst +39.4 ps

The worst boundary setup in capture is +9,128.0 ps (``bank[0]``, status,
SS), and the scan chain's +5,381.9 ps (``scan_out`` of ``bank[7]``, SS). The
+10.4 ps scan hold is the path from ``scan_in[2]`` into the first chain
flop of ``bank[0]``, which flat_timing_capture_1 lists. The table marks a
hold under 10 ps, and this path stays 0.4 ps above that.

4. Bad inputs
-------------

``make clock-table-capture-bad`` pairs the complete four scenes with two
capture folders in ``tests/cases/clock_table``, one without
``clocks.capture_fast.tsv`` and one in which the control hold of
``bank[1]`` at FF is -6.3 ps (its capture clock 23.8 ps later). Both
failed as they must::

  clock_table failed on the case capture_scene_missing, as it must: clock_table: FAIL no tests/cases/clock_table/capture_scene_missing/clocks.capture_fast.tsv
  clock_table failed on the case capture_hold_negative, as it must: clock_table: FAIL spine to bank hold at capture_fast worst -6.3 ps at bank[1].u_bank (control)

The same four scenes with the unchanged release capture folder pass.

5. Not checked
--------------

No scene was timed again. The capture clock table of the top after the
counter clear ECO was not built. The ring domain has no hold figure of its
own in the flat run's output, so its row leaves hold out, and its registers'
hold is counted in the spine row. The shares of the skew split are
reported, not judged, in capture as in func. Paths through the SRAMs rest
on their typical-only view and are estimates.
