bank_signoff_1: first whole sign-off of pra_bank
================================================

1. Run
------

The whole sign-off ran once on the routed bank (``make signoff-bank``, 10
minutes at 8 cores), with the port budgets of 600 ps, hold repair at a
margin of 10 ps and no port buffers of the flow's own. The verdict was a
failure.

::

  SIGNOFF FAIL pra_bank (not signed off): 20 passed; failed: bench, coverage, mutants, gatesim,
  power, ir, electrical, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Timing, clocks, routing, DRC and LVS passed, and the netlist was proved
equal to the synthesized one and matched the RTL.

::

  PASS  slack        36 of 36 items passed, 93 s
  PASS  clocks       10 of 10 items passed, 189 s
  PASS  routing      6 of 6 items passed, 135 s
  PASS  lvs          7 of 7 items passed, 98 s
  PASS  drc          3 of 3 items passed, 573 s
          note: 17107 markers lie in 11 rules that stock blocks break too, and are not judged
  FAIL  electrical   12 of 13 items passed, 92 s
          fail port_buffers: 5 ports meet logic with no buffer or pad between: clear_start,
          commit_valid_0, commit_valid_1, probe_valid_0, probe_valid_1
  FAIL  bench        0 of 1 items passed, 469 s
          fail run/test=workload: BENCH FAIL cycle 288 (307441): lane 0 tag 0101 (accepted at 281,
          delivered at 289, exact): granted port 16544 is not a candidate (bank 0 half 0 candidate is 45504)

2. Failing items
----------------

The bench runs the top testbench with the bank at dut.u_bank_0, and it
fails on the spine RTL, which is being mended apart from the bank. Every
check that needs a passing workload fails with it. The mutants check
fails earlier still: the mutated RTL that sign-off writes does not build
in Verilator (BLKANDNBLK on a register that the generated file assigns
both continuously and non-blocking), which is a fault of the command.

Each failing item and what was done with it is given in the following
table. The rows stand in the sign-off's list of open items.

==================================  ============================================
Item                                Disposition
==================================  ============================================
bench:run/test=workload             open, spine RTL
gatesim:synth/test=workload         open, spine RTL
gatesim:final/test=workload         open, spine RTL
coverage:run                        open, spine RTL
mutants:run                         open, fault of the command, and spine RTL
power:run                           open, no workload activity
ir:run                              open, no power figure
record:run                          open, recorded once bench and power pass
electrical:port_buffers             mended in the clock tree stage
==================================  ============================================

3. Port buffers
---------------

Hold repair had put a buffer behind most inputs, and the five listed
inputs drove their pin registers and some logic directly. The clock tree
stage now puts a BUFx2 on every input whose net meets other cells. The
hold margin went from 10 to 15 ps in the same change (see bank_cts_1).
The rebuilt bank was checked again with every layout, timing and logic
check (``--only``, in its own folder), which took 5 minutes.

::

  PASS  electrical   13 of 13 items passed, 97 s
  SIGNOFF PARTIAL pra_bank (not signed off): 19 passed; not run: lock, design, bench, coverage,
  mutants, gatesim, frozen, antenna, power, ir, rebuilt, levels, goals, faults, record

The figures before and after the change are given in the following table.

=========================  ==================  ==================
Figure                     Whole run           After port buffers
=========================  ==================  ==================
Setup WNS, func SS         +98.7 ps            +73.0 ps
Hold WNS, func SS          +16.1 ps            +15.1 ps
Hold WNS, func FF          +9.5 ps             +13.6 ps
Clock latency (mean, SS)   247.7 ps            246.1 ps
Clock skew                 21.1 ps             20.6 ps
Port register skew         10.7 ps             10.3 ps
Clock pin slew, TT         25.3 ps             25.6 ps
Port buffers               5 ports missing     0
Cell area                  2,275.5 um2         2,296.6 um2
Router violations, DRC     0, 0                0, 0
=========================  ==================  ==================

4. Not checked
--------------

The function checks, power and static drop have not run on a passing
workload, so the bank has no power or drop figure yet; its SRAMs count
6 mW each in that figure when it comes. The DRC deck ran on 36 of 154
windows. The whole sign-off has not been repeated on the bank with port
buffers; the checks that it left out there are the function group, power,
drop and record, which fail for the reasons above.
