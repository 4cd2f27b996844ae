.. ----------------------------------------------------------------------------
.. integration_views.rst  Hand-off views of both levels
.. ----------------------------------------------------------------------------

Hand-off views
==============

The slice is handed to the chip as the views of ``pra_top`` and of its
partition ``pra_bank``, written by ``make handoff`` into ``build/handoff/``.
Every view comes from the final stage of its level (``BANK_FINAL`` and
``TOP_FINAL``, both ``8_route`` now) and from the parasitics that the level's
whole sign-off run extracted. No layout stage runs. The figures below come
from handoff_1, on the build signed off by bank_signoff_4 and top_signoff_3.
Figures that time the SRAMs rest on the abstract ``fakeram_256x128`` model
and are estimates.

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
     - timing view at the ports, one corner per session, no driver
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
     - timing view at the slice's ports, each bank copy timed on the bank's
       netlist and SPEF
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
level are equal. The timing views are written from the functional
constraints without ``set_driving_cell``, since the timer folds a driver into
every arc. The manifest is written only when each level's sign-off report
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
       and corner (below)
     - ``slow_clock_to_output.py``: a fast bank view with the slow
       clock-to-output
   * - ``handoff_manifest.py``
     - the sign-off run passed and covers the build as it stands
     - a report whose DEF has changed since

None of these repeats a check of the sign-off command, which judges neither
a block's Liberty against its layout nor the views that the chip reads.

Liberty tolerance
-----------------

The Liberty check times each level twice per corner in functional mode. The
design side reads the level's netlist with its SPEF (the top with every bank
copy on the bank's netlist and SPEF). The view side reads a wrapper with the
level's ports around one instance of the Liberty view. Both read the view's
constraints, with the port budgets counted from the clock edge at the port,
because the wrapper has no register to count from. The worst setup and hold
slack of every port group (a bus or a single port) must agree within 10 ps.

The tolerance lies between the view's own error and the smallest error that
matters at the chip. The views' largest difference from full timing is
8.1 ps, at the bank's ``scan_out`` setup at SS, and the top's is 1.3 ps. The
bank's hold repair aims 15 ps above zero, and flat timing reads hold inside a
bank about 5 ps worse than the bank alone, which leaves 10 ps for a view's
error before a hold miss at a bank port can hide from the top. The tolerance
is set to that bound, 10 ps, which is 1.9 ps above the largest difference
seen.

The largest differences of handoff_1 are given in the following table in ps.

=========  ======  ======  ======
View       SS      TT      FF
=========  ======  ======  ======
pra_bank   -8.11   -5.30   -3.35
pra_top    -1.31   -1.04   -0.70
=========  ======  ======  ======

Three groups of the top are not compared, and every run prints them.
``rst_n``, ``ring_rst_n`` and ``slice_id`` are bounded by ``set_max_delay
-ignore_clock_latency``, which no Liberty arc can carry. The view turns the
bound into a setup arc that counts the clock latency, so it reads these ports
324 to 512 ps better than the top does. The chip must keep the same
exceptions on them.

Limits
------

The views rest on the sign-off runs named in the manifest. The SDC of each
mode names the register nearest the mean clock arrival at SS, and the sign-off
run picks the register at each corner, so at FF its budgets may count from
another register a few ps away. The timing views are written in functional
mode only. The GDS check reads the layout's cells but not its shapes against
the database, which the sign-off command does.
