top_route_1: global and detailed route of pra_top
=================================================

1. Run
------

The top was routed from its clock tree stage on M2 to M7, clocks on M4 to
M7 and the bank trunk on M6 and M7 at twice the width (``make route-top
gds-top``, about 4 minutes at 6 threads from the placed top). Global
routing was followed by repair on the global routes at SS and FF, a hold
repair in shift mode and an incremental route of the touched nets, then
detailed routing, fill in every row and extraction. The flow repeats bit
for bit: two runs from the same inputs gave the same DEF. The bank views
and the bank GDS were named to make as old files (``-o``), as for the
clock tree.

Global routing left no overflow, and the router cleared its violations
in six iterations:

::

  M7    2605354   40540   1.56%   0 /  0 /  0
  Total 9269402  754414   8.14%   0 /  0 /  0
  [INFO DRT-0199]   Number of violations = 1918.
  [INFO DRT-0199]   Number of violations = 0.

2. Trial sign-off and fixes
---------------------------

A first routed top went through sign-off's timing and layout checks
(``--only``, in its own folder), which failed three items:

::

  fail SS: 8 of 39505 loaded nets have no or partial parasitics (unrouted or open?): clock_trunk_east_0, ...
  fail hold/shift/FF: -0.007867 ns (at least 0), u_config.ring_status[3]$_DFF_P_/QN to u_ring_node.answer_status[3]$_DFFE_PP_/D; 50 of 13817 endpoints miss
  fail port_buffers: 2 ports meet logic with no buffer or pad between: req1_valid, rst_n

Each trunk net carried the name of the trunk buffer that drives it. The
extracted SPEF was whole, but a net and a cell of one name read back as a
partly annotated net. The trunk nets are now named ``*_out``.

The layout's own mode keeps ``test_mode`` at 0, so the paths between the
core and ring flops, which share ``scan_clk`` in shift mode, never had a
hold check in the flow. The global route stage now reads the shift
constraints after its repair, mends hold there with a margin of 10 ps
(370 buffers), and reads the layout's constraints again. A trial that
only set ``test_mode`` to 1 under the functional constraints found 7,289
hold misses and added 15,000 buffers, which cost 960 ps of setup, and
was dropped.

Repair at global route had put logic back on two buffered inputs. The
port buffer step now runs again after every repair.

3. Results
----------

The figures of each stage are given in the following table. The flow's
slack is on estimates up to global route and on extracted parasitics
after detailed route, with ``scan_en`` free and ``test_mode`` at 0.

===========================  ============  ============  ============
Figure                       Clock tree    Global route  Routed
===========================  ============  ============  ============
Setup WNS, SS                +31.8 ps      +26.4 ps      +26.6 ps
Setup TNS                    0             0             0
Hold WNS                     +15.0 ps      +14.8 ps      +12.6 ps
Overflow                                   0
Router violations                                        0
Antenna violations                                       0 (no rules)
Hold buffer area                                         4.76 %
SLVT share of cells          3.1 %                       5.8 %
Utilization                  73 %          73 %          73 %
===========================  ============  ============  ============

The clock arrivals at SS and FF after routing (``reports/8_route.clock.rpt``)
are given in the following table, midway between early and late. A
bank's flops count its pin plus the Liberty insertion.

=============================  ==================  ==================
Figure                         SS                  FF
=============================  ==================  ==================
Bank pins                      270 to 290 ps       158 to 175 ps
Bank flops (Liberty)           475 to 534 ps       280 to 321 ps
Spine flops                    507 to 531 ps       292 to 305 ps
Bank means off the spine mean  -24.0 to -3.3 ps    -5.8 to +10.9 ps
Port registers off the mean    -7.0 to +12.1 ps    -5.9 to +4.6 ps
=============================  ==================  ==================

The routed trunk is faster to the far banks than the placement estimate
foretold, so at SS the far banks lead the near ones by 20 ps and the
spine by up to 24 ps, over the 20 ps planned between spine and bank
flops. A second balance on the global routes overshot by 130 ps because
the new delay cells had no routes to time, and was dropped.

4. Not checked
--------------

Every figure on the banks rests on their Liberty views; the flat timing
(flat_timing_1) measures them. Antennas are not judged on ASAP7. The
trial sign-off ran on the first routed top, not on this one.
