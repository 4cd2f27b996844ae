top_signoff_1: first whole sign-off of pra_top
==============================================

1. Run
------

The whole sign-off ran once on the routed top (``signoff run
signoff/pra_top.toml -j 6``, the command of ``make signoff-top``, 66
minutes at 6 cores), after the bank's own whole run had
ended. It was started directly rather than through make, because an edit
of ``top.mk`` after the route would have made the stamps rerun the whole
layout flow; that flow gives the same DEF bit for bit. The verdict was a
failure.

::

  SIGNOFF FAIL pra_top (not signed off): 23 passed; failed: mutants, structure, crossings, ir, drc, lvs,
  record; open: levels; not applicable: frozen, antenna, rebuilt

The testbench passed every run on the RTL and on both netlists, and
timing, clocks, routing, placement, the grid, power and the planted faults
passed:

::

  PASS  bench        14 of 14 items passed, 674 s
  PASS  gatesim      18 of 18 items passed, 1158 s
  PASS  slack        36 of 36 items passed, 1538 s
  PASS  clocks       13 of 13 items passed, 2003 s
  PASS  routing      6 of 6 items passed, 2552 s
  PASS  faults       6 of 6 items passed, 457 s

2. Figures
----------

Sign-off's slack, timed by the bank's Liberty views, is given in the
following table in ps.

=======  ==========  ==========  ==========  ==========  ==========  ==========
Mode     Setup SS    Hold SS     Setup TT    Hold TT     Setup FF    Hold FF
=======  ==========  ==========  ==========  ==========  ==========  ==========
func     +31.2       +34.6       +192.4      +21.3       +278.6      +8.0
shift    +5,193.7    +31.9       +5,439.2    +19.7       +5,576.2    +7.9
=======  ==========  ==========  ==========  ==========  ==========  ==========

The other figures of the run are given in the following table.

==========================  ================================
Figure                      Value
==========================  ================================
Clock arrival, clk, SS      518.6 ps (mean of the spine)
Clock skew                  19.9 ps
Port register skew          12.0 ps (limit 53.3 ps)
Clock pin slew, TT          24.7 ps (limit 60 ps)
Power                       336.7 mW, 312.2 mW in the banks
Static drop                 4.96 % VDD, 2.37 % VSS (limit 2 %)
Router violations           0
Cells, cell area            39,115 cells, 5,593.3 um2
Utilization                 73.5 %
==========================  ================================

3. Failing items
----------------

**structure and crossings.** The configuration listed neither the
reserved request bits (``req*_data[15:2]``), which reach no cell, nor the
grant bits that are zero by format (``gnt*_data[15:3]``), nor any crossing.
The first 557 crossings came from seven sources: both resets, the core's
in-reset flag, the ring handshake levels, the data held behind each level
and the ``slice_id`` strap. Each now has an ``[[allow]]`` or a
``[[crossing]]`` entry with its reason, and a run of those two checks in
its own folder passed:

::

  PASS  structure    7 of 7 items passed, 64 s
  PASS  crossings    9 of 9 items passed, 113 s

**lvs and drc.** The KLayout stream placed the four mirrored banks one
bank width west of their DEF places, so bank 7 lay over the spine:

::

  fail gds/cells: 8 cells differ between the GDS and the database: bank[4].u_bank (pra_bank) is not at its place in the GDS, ...
  fail rule/ACTIVE.FIN.EX.1: 136422 of 'Min. vertical extension of ACTIVE past FIN : 10nm' at (474.55, 118.83) in pra_top, ...

The DEF reader looks for a LEF named by a relative path from the DEF's
folder. It missed the bank's abstract, drew an empty stand-in with a
warning only, and mirrored that about its origin. The stream now gives
every LEF by its absolute path and stops unless each bank copy covers the
box that the DEF gives it; without the bank's LEF it now fails. KLayout
also ended a failed stream with status 0 and no message on ``sys.exit``
with a text, so the script reports failures through stderr and status 1.
The 83 failed DRC rules all lie in the front-end layers where bank 7
overlapped the spine.

**ir.** Both rails exceed the 2 % of the specification:

::

  fail drop/VDD: 4.9561 % (at most 2), 34.7 mV at bank[4].u_bank (953.7, 83.568)
  fail drop/VSS: 2.3656 % (at most 2), 16.6 mV at bank[0].u_bank (55.62, 83.184)

Each bump was one feed point, and even the best VDD pin of the top sat
18 mV under the source, which points to the feed itself rather than to
the grid across the strip. The banks also draw 39 mW each by their own runs, against the
24 mW of the floorplan's estimate. Each bump is now five points 3 um apart
along its strap, inside the 16 um pad.

**mutants** is a fault of the command (its mutated netlist does not build
in Verilator), **record** needs a run with ``--record``, and **levels**
follows the bank's own verdict, which is OPEN on its mutants row.

4. After the run
----------------

The restreamed GDS and the new feed points were checked with the sign-off
command's ``--only drc,lvs,power,ir`` in folders of their own. DRC and LVS
then passed (0 cells differ between the GDS and the database), and the
drop came to 1.57 % on VDD and 1.57 % on VSS (11 mV each) against 2 %, at
336.7 mW on the workload (estimates, on the SRAM's abstract model):

::

  PASS  drc          gds/cells: 0 cells differ between the GDS and the database
  PASS  lvs          gds/wires: 0 wires, vias or pins of the database are missing from the GDS
  pass  drop/VDD: 1.5687 % (at most 2), 11 mV at bank[4].u_bank (953.7, 83.568)
  pass  drop/VSS: 1.5743 % (at most 2), 11 mV at bank[0].u_bank (55.62, 83.184)

Structure and crossings passed alone after their lists were added (7 of 7
and 9 of 9). The pending rows of these items were then removed, leaving the
mutant rows of both levels.

5. Not checked
--------------

The DRC deck ran on 344 of the die's 1,717 windows. Antennas are not
judged on ASAP7. The run's timing reads the banks by their Liberty views;
the flat timing (flat_timing_1) reads them by their netlists and
parasitics. The whole sign-off has not been repeated with the changed
configuration and GDS.
