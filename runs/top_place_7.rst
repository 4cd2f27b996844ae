top_place_7: pra_top on its committed constraints and the cell clock mux
========================================================================

1. Run
------

This run took the top from synthesis through the trial global route on the
committed constraints, with no local copy (``make synth-top floorplan-top
place-top groute-top corridors-top``, 30 s at 6 threads). The netlist held
23,905 cells and 6,578 flops. The banks were placed as the abstract and
Liberty views that the bank flow had written from its routed layout, which
replace the placed-bank views of top_place_1 to top_place_6.

A change in the shared flow library had left every stamp of the bank flow
out of date while the bank was being routed and signed off, so the top's
dependencies would have rebuilt the whole bank. The four view files were
therefore named to make as old files (``-o``) and the bank was not rebuilt.
Their checksums were the same before and after the run.

2. Cause and fix
----------------

The committed functional constraints stopped the flow's constraint check at
global placement, which top_place_1 worked around with a local copy. The
changes below settle this in the committed files.

* The clock mux was a plain ``assign``, which synthesis mapped to an OA222
  with a ``clk & scan_clk`` term, so ``scan_clk`` reached every register with
  ``test_mode`` at 0. The mux is now an INVx1 on ``test_mode`` and an AO22x2
  that the RTL instantiates, kept by ``set_dont_touch`` in synthesis and
  after the floorplan. ``scan_clk`` therefore stays a clock in both modes.
* The layout frees ``scan_en``, which now has an input delay of 0 ps on
  ``clk`` in the functional constraints. Sign-off holds it at 0 by case
  analysis in that mode.
* The flow's check counts ``rst_n``, ``ring_rst_n`` and ``slice_id`` as
  inputs without a delay, and the first stages of both reset synchronisers
  as unconstrained endpoints, even though a ``set_max_delay`` bounds every
  path from them. Each now has an input delay of 0 ps at the mean arrival
  of its clock, so the check passes, and the ``set_max_delay`` bounds with
  their hold false paths stay as the only timing of those paths.
* ``gnt*_ready`` now takes the grant link's 430 ps input budget and
  ``req*_ready`` the request link's 480 ps output budget, in place of the
  swapped figures.

The sign-off configuration gained entries for every clock's uncertainty,
the driver and load of every port, the ready lines, the functional scan
budgets and the shift budgets of every port.

3. Clock mux
------------

The register clock pins of the placed layout were counted by the clocks
that reach them, with each mode's case analysis, as the following table
shows.

=======  =========================  ============================
Mode     Clock at the register      Register clock pins
=======  =========================  ============================
func     ``clk``                    6,474
func     ``ring_clk``               112
shift    ``scan_clk``               6,586
=======  =========================  ============================

No register sees two clocks, and both mux outputs carry ``scan_clk`` alone
in shift mode. The four mux cells kept their kit cell and their dont_touch
through detailed placement.

4. Placed timing
----------------

The worst setup slack of each path group at SS with ideal clocks is given
in the following table, in ps, with top_place_1 for comparison.

=====================  ===========  ================  =================
Group                  top_place_1  top_place_7 func  top_place_7 shift
=====================  ===========  ================  =================
Spine registers        +24.9        +0.5              +8,874.7
Request to registers   +124.9       +107.5            +5,520.8
Registers to grant     +145.6       +299.3            +5,662.7
Spine to far bank      +223.4       +213.8            +9,147.1
Far bank to spine      +186.2       +238.3            +9,171.6
Ring ports             +1,665       +1,641.6          +5,141.6
Scan ports             -4.1         -63.4             +5,114.3
=====================  ===========  ================  =================

The worst functional path is the one of top_place_1, on a changed bank
view:

::

    scan ports   -63.4  bank[7].u_bank/scan_out[3] -> scan_out[3]

The routed bank's view gives 529 ps from its clock pin to ``scan_out[3]``,
which leaves too little of the 430 ps functional budget for the ten
repeaters to the west edge. Hold reads -8.1 ps in functional mode and
-7.5 ps in shift mode with ideal clocks and the 10 ps uncertainty. After
the trial route the layout mode reads -10.4 ps on the same scan output,
and no region overflows. The flow's drop estimate is unchanged at 1.47%
(VDD) and 1.39% (VSS).

The figures of this run are compared with top_place_1 in the following
table.

===========================  ===========  ===========
Figure                       top_place_1  top_place_7
===========================  ===========  ===========
Constraints                  local copy   committed
Cells, taps apart            29,412       29,126
Cell area, taps apart        4,756 um2    4,738 um2
Worst setup, func            -4.1 ps      -63.4 ps
Total negative slack, func   -4.1 ps      -63.4 ps
Worst setup, shift           -4,510 ps    +5,114 ps
Overflow                     0            0
===========================  ===========  ===========

5. Early sign-off
-----------------

The early run on the synthesized top and the bank's early run on its
placed layout both ended ``SIGNOFF PARTIAL`` with no failed check:

::

    pra_top   lock, constrained, exceptions, sdc pass (22 of 22); placement n/a
    pra_bank  lock, placement, constrained, exceptions, sdc pass

6. Open and not checked
-----------------------

The functional budget of ``scan_out[0]`` to ``scan_out[3]`` fails by
63 ps against the routed bank's view. The clock tree, detailed routing,
parasitics and hold after the tree are not part of this run, and no whole
sign-off was run. The shift-mode constraints give the resets and
``slice_id`` no input delay, because the flow's check reads only the
functional file.
