.. ----------------------------------------------------------------------------
.. integration_views.rst  Hand-off views of both levels
.. ----------------------------------------------------------------------------

Hand-off views
==============

The slice is handed to the chip as the views of ``pra_top`` and of its
partition ``pra_bank``, written by ``make handoff`` into ``build/handoff/``.
Every view comes from the final stage of its level (``9_eco`` of the bank,
and ``10_eco`` of the top in ``build/counter_clear/pra_top``, the counter
clear stage) and from the parasitics that the level's whole sign-off run
extracted. No layout stage runs. The figures below come from handoff_12, on
the build of release 1.3's release run (release_6) signed off by
bank_signoff_12 and counter_clear_signoff_11. Figures that time the SRAMs rest on the abstract
``fakeram_256x128`` model and are estimates.

Files
-----

The files are listed in the following table. ``CORNER`` is SS, TT or FF and
``MODE`` is ``func`` or ``shift``.

.. list-table::
   :header-rows: 1
   :widths: 30 42 28

   * - File
     - Content
     - Written from
   * - ``pra_bank/pra_bank.gds``
     - the bank's layout, SRAMs as empty black boxes
     - the final DEF, as signed off
   * - ``pra_bank/pra_bank.lef``
     - abstract: pins, M1 to M6 obstructed whole, VDD and VSS on M6
     - the final stage
   * - ``pra_bank/pra_bank_CORNER.lib``
     - timing view at the ports in func mode, one corner per session, no
       driver
     - the final stage and its extraction
   * - ``pra_bank/pra_bank_shift_CORNER.lib``
     - timing view at the ports in shift mode, written in the same way
     - the final stage and its extraction
   * - ``pra_bank/pra_bank.v``
     - scan-inserted netlist without taps and fill
     - the final stage
   * - ``pra_bank/pra_bank_CORNER.spef``
     - parasitics
     - the sign-off run's extraction
   * - ``pra_bank/pra_bank_MODE.sdc``
     - the mode's constraints, port budgets resolved to their register
     - the final stage with SS parasitics
   * - ``pra_top/pra_top.gds``
     - the slice, merged with the bank's own GDS
     - the final DEF and ``pra_bank.gds``
   * - ``pra_top/pra_top.lef``
     - abstract: pin sides as placed, M1 to M7 obstructed whole, VDD and
       VSS on the M8 and M9 straps
     - the final stage
   * - ``pra_top/pra_top_CORNER.lib``
     - timing view at the slice's ports in func mode, each bank copy timed
       on the bank's netlist and SPEF
     - ``pra_top.v`` and both levels' SPEF
   * - ``pra_top/pra_top_shift_CORNER.lib``
     - timing view at the slice's ports in shift mode, every arc on
       ``scan_clk``, written with ``scan_en`` free (below)
     - ``pra_top.v`` and both levels' SPEF
   * - ``pra_top/pra_top.v``
     - hierarchical netlist, module ``pra_bank`` ahead of ``pra_top``
     - both final stages
   * - ``pra_top/pra_top_CORNER.spef``
     - parasitics of the top's own nets; each bank copy reads the bank's
       SPEF under its instance path
     - the sign-off run's extraction
   * - ``pra_top/pra_top_MODE.sdc``
     - the mode's constraints, port budgets resolved to their register
     - the final stage with SS parasitics
   * - ``MANIFEST.tsv``
     - every file's size, SHA-256, source, source commit and sign-off run
     - the files and ``runs/runs.csv``

The kit's extraction rules have one RC corner, so the three SPEF files of a
level are equal. Each timing view is written from its mode's
constraints without ``set_driving_cell``, since the timer folds a driver into
every arc. A view's library is named after its file (``pra_top_shift_SS``),
and its cell after the level, so the chip reads one library per mode and
corner. The top's shift views are written with ``scan_en`` left free and a
false path from it, and checked with it held. With the scan flops' SE held
by case analysis, the timing model writer takes their outputs as switching
at the slowest slew. The lane's free count drives the adders behind
``req0_valid`` without a buffer, so the shift view read that port 12.9 ps
later than the top's own timing at SS (handoff_10). Written with
``scan_en`` free it agrees within 1.15 ps (handoff_12), and the false path
keeps arcs for ``scan_en``, which the mode holds, out of the view. The manifest is written only when each level's sign-off report
says PASS and every build file that the report lists is unchanged since. It
takes the run's name from the last whole sign-off row of the level in
``runs/runs.csv`` (``BANK_SIGNOFF_RUN`` and ``TOP_SIGNOFF_RUN`` override it).

The top's abstract obstructs M1 to M7 over the whole strip. M8 and M9 carry
only the supply straps, which are the pins VDD and VSS, so the chip can route
over the slice between them. The layout holds only the M9 straps as pins; the
abstract adds the M8 straps to them.

Checks
------

``make handoff`` runs each check once on the views and writes the manifest
only after all have passed. ``make handoff-bad`` runs each check on its bad
input in ``tests/cases/handoff/`` and fails unless every check fails there.
The checks are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Check
     - What it holds
     - Bad input
   * - ``check_lef_def.py``
     - each abstract against its final DEF: outline, pin names, directions,
       sides and layers, supply layers, and the metal layers obstructed
     - ``block_bad.lef``: short outline, a renamed pin, a pin on the wrong
       side and layer, M8 obstructed
   * - ``check_gds.py``
     - one top cell, a cell for every master that the DEF places, no empty
       cell but the SRAM black boxes, and the bank cell in the slice equal
       to the bank's own GDS in outline, shapes per layer and instances
     - ``bad_gds.py``: an empty cell, a missing cell, a stray top cell and a
       changed block
   * - ``check_netlist.tcl``
     - the bank netlist, the top netlist with the bank's Liberty view, and
       the hierarchical netlist each link with the kit's cells without a
       warning; every leaf has a Liberty cell, the ports are the abstract's
       signal pins, and the eight bank copies are the bank's view or netlist
     - ``bad_netlist.v``: a cell the kit lacks, a pin the bank lacks
   * - ``check_liberty.py``
     - each Liberty view against its level's own timing at every port group
       and corner, the functional views in func mode and the shift views in
       shift and in capture (below)
     - ``slow_clock_to_output.py``: a fast bank view with the slow
       clock-to-output. ``functional_as_shift.py``: the top's functional view
       in place of its shift view
   * - ``handoff_manifest.py``
     - the sign-off run passed and covers the build as it stands
     - a report whose DEF has changed since

None of these repeats a check of the sign-off command, which judges neither
a block's Liberty against its layout nor the views that the chip reads.

Liberty tolerance
-----------------

The Liberty check times each level twice per corner and mode. The design
side reads the level's netlist with its SPEF (the top with every bank copy on
the bank's netlist and SPEF). The view side reads a wrapper with the level's
ports around one instance of the Liberty view. Both read the mode's
constraints, with the port budgets counted from the clock edge at the port,
because the wrapper has no register to count from. The functional views are
checked in func mode, and the shift views in shift mode and in capture
(``flow/handoff/*_capture.sdc``, which is the shift constraints with
``scan_en`` at 0). The worst setup and hold slack of every port group (a bus
or a single port) must agree within 10 ps.

The tolerance lies between the view's own error and the smallest error that
matters at the chip. The views' largest difference from full timing is
8.1 ps, at the bank's ``scan_out`` setup at SS, and the top's is 1.4 ps. The
bank's hold repair aims 15 ps above zero, and flat timing reads hold inside a
bank about 5 ps worse than the bank alone, which leaves 10 ps for a view's
error before a hold miss at a bank port can hide from the top. The tolerance
is set to that bound, 10 ps, which is 1.9 ps above the largest difference
seen.

The largest differences of handoff_12 are given in the following table in ps.

================  =========  ======  ======  ======
View              Mode       SS      TT      FF
================  =========  ======  ======  ======
pra_bank          func       -8.11   -5.30   -3.35
pra_bank_shift    shift      -8.11   -5.30   -3.35
pra_bank_shift    capture    -8.11   -5.30   -3.35
pra_top           func       -1.36   -1.15   -0.76
pra_top_shift     shift      -1.15   -0.82   -0.95
pra_top_shift     capture    -1.15   -0.82   -0.95
================  =========  ======  ======  ======

Three groups of the top are not compared, and every run prints them.
``rst_n``, ``ring_rst_n`` and ``slice_id`` are bounded by ``set_max_delay
-ignore_clock_latency``, which no Liberty arc can carry. The view turns the
bound into a setup arc that counts the clock latency, so it reads these ports
273 to 662 ps better than the top does in func mode, and 280 to 487 ps better
in shift and capture (handoff_12). The chip must keep the same exceptions on them.

Test modes
----------

The slice has two constrained modes, func and shift. In capture,
``test_mode`` stays high and ``scan_en`` is low, so every register takes its
functional input on ``scan_clk``. The views that chip timing reads in each
mode are given in the following table.

=========  ===========  =========  ==================================  ==================================
Mode       test_mode    scan_en    Top views                           Bank views
=========  ===========  =========  ==================================  ==================================
func       0            0          ``pra_top_CORNER.lib``              ``pra_bank_CORNER.lib``
shift      1            1          ``pra_top_shift_CORNER.lib``        ``pra_bank_shift_CORNER.lib``
capture    1            0          ``pra_top_shift_CORNER.lib``        ``pra_bank_shift_CORNER.lib``
=========  ===========  =========  ==================================  ==================================

No capture view is written, because no arc that the chip times differs
from shift by more than a few ps. The reasons are as follows.

* The bank reads neither ``test_mode`` (its clock mux is at the top) nor any
  clock but the one on its ``clk`` pin, and ``scan_en`` only selects the
  scan flops' input and opens the clock gates. The timer keeps the setup and
  hold arcs of both flop inputs in either state of ``scan_en``, so the
  bank's func and shift views have the same arcs and tables and differ only
  in their minimum period, by less than 0.002 ps. Capture views of the bank,
  written once at each corner, were equal to its shift views byte for byte
  but for the library name (handoff_3).
* At the top, ``test_mode`` sets both clock muxes to ``scan_clk`` in shift
  and in capture alike, so every port register is clocked from the
  ``scan_clk`` pin through the same muxes and trees, and every arc of a
  capture view hangs on ``scan_clk`` as in the shift view. The functional
  views cannot serve capture, because their arcs hang on ``clk`` and
  ``ring_clk``, which the muxes block in test mode.
* The one arc that moves is the hold arc of ``gnt0_ready``, which ends on
  the enable of the grant output clock gate, whose hold check depends on
  the state of its test enable. A capture view of the top at SS and at FF
  needed 3.6 and 2.3 ps less hold there than the shift view gives, so the
  shift view is the pessimistic one. Every other table agreed within
  0.02 ps (handoff_3, on release 1.0's layout; not repeated on release
  1.3's).

The Liberty check confirms it for every corner. Each level's own capture
timing agrees with its shift view within the same 10 ps, with the same
largest differences as in shift (table above).

No view has an arc on ``scan_en``, because both modes hold it constant. The
chip must switch it between shift and capture so that it reaches every scan
flop and clock gate (21,489 pins) between the two edges of ``scan_clk``
around it. ``make handoff-scan-enable`` frees ``scan_en`` in capture,
launches it at a rising edge of ``scan_clk`` at the slice's pins, and gives
the window at the slice's ``scan_en`` pin in the following table
(handoff_12). The 1,000 MHz grade gives the same window.

==========  =================================  ===================================
Corner      Earliest change after a rising     Latest change before the next
            edge of ``scan_clk``               rising edge
==========  =================================  ===================================
SS          370.3 ps                           897.3 ps
FF          243.4 ps                           548.0 ps
==========  =================================  ===================================

A ``scan_en`` that changes on the falling edge of ``scan_clk`` at the slice's
pins keeps at least 4.1 ns from either limit.

Speed grade views
-----------------

``make GRADE=1000 handoff`` writes the views of the 1,000 MHz grade into
``build/handoff/grade_1000/``. The cells keep their names, so the folder
holds ``pra_bank/`` and ``pra_top/`` with the same file names as the
slice's, and a manifest of its own whose header names the grade. The
checks are the same as for the slice, with their work files in
``build/handoff_work_1000/``. The picture of the bank in ``doc/`` is not
redrawn.

Every session that reads the constraints runs with ``CLK_PERIOD_PS`` set to
1000.0, so the grade's SDC files and the timing views written here time
``clk`` at 1,000 ps. The bank's functional views are the ones that the
grade's flow wrote at the same period. The ring and scan clocks keep their
periods. The grade's views differ from the slice's as given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Slice
     - 1,000 MHz grade
   * - ``clk`` period in the SDC and Liberty views
     - 1,066.67 ps (937.5 MHz)
     - 1,000 ps
   * - bank layout
     - ``build/pra_bank/9_eco``
     - ``build/pra_bank_1000/10_eco``, with threshold swaps at the grade's
       period
   * - bank abstract, GDS and functional views
     - ``build/pra_bank/views/``
     - ``build/pra_bank_1000/views/``
   * - top layout
     - ``build/counter_clear/pra_top/10_eco``
     - ``build/pra_top_1000/11_eco``, with threshold swaps at the grade's
       period
   * - sign-off runs, by design in ``runs/runs.csv``
     - ``pra_bank`` and ``pra_top_counter_clear``
     - ``pra_bank_1000`` and ``pra_top_1000``
   * - folder
     - ``build/handoff/``
     - ``build/handoff/grade_1000/``

The manifest is written only when both of the grade's sign-off runs have
passed and still cover its layouts, as for the slice.

Limits
------

The views rest on the sign-off runs named in the manifest. The SDC of each
mode names the register nearest the mean clock arrival at SS, and the sign-off
run picks the register at each corner, so at FF its budgets may count from
another register a few ps away. Capture is not a sign-off mode of the
slice's configuration, and the check times only its ports, not its
internal paths. The GDS
check reads the layout's cells but not its shapes against the database,
which the sign-off command does.
