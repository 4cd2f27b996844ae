handoff_1: hand-off views of both levels from the signed-off build
===================================================================

1. Run
------

``make handoff`` ran on the tree at commit d7faed0, from an empty
``build/handoff/``, on the build that bank_signoff_4 and top_signoff_3 signed
off (final stage ``8_route`` at both levels). It took 2 minutes 40 seconds at
four threads. No layout stage ran: every content stamp of both levels still
matched its inputs, and the log shows only the hand-off's own steps. It wrote
22 files (661 MB) and the manifest, and every check passed. ``make
handoff-bad`` then took 3 seconds and every check failed on its bad input.
The lines below are from a second run at commit 5630444, after the abstract
check's count of supply pins was mended; it remade no view
and took 24 seconds.

::

  check_lef_def: PASS pra_bank, 108 signal and 2 supply pins compared, 0 findings
  check_lef_def: PASS pra_top, 433 signal and 2 supply pins compared, 0 findings
  check_gds: PASS pra_bank, 212 cells, 0 empty, 0 findings
  check_gds: PASS pra_top, 254 cells, 0 empty, 0 findings
  check_netlist: PASS pra_bank, 17281 leaf cells, 4 fakeram_256x128 as view, 0 findings
  check_netlist: PASS pra_top, 39123 leaf cells, 8 pra_bank as view, 0 findings
  check_netlist: PASS pra_top, 177363 leaf cells, 8 pra_bank as netlist, 0 findings
  check_liberty: PASS pra_bank_SS 66 slacks, largest difference -8.11 ps at scan_out (output) setup, tolerance 10.0 ps, 0 findings
  check_liberty: PASS pra_top_SS 36 slacks, largest difference -1.31 ps at ring_out_data (output) setup, tolerance 10.0 ps, 0 findings
  handoff_manifest: PASS, 22 files, 661.3 MB, build/handoff/MANIFEST.tsv

2. Results
----------

The files and the runs that cover them are given in the following table.
The manifest holds each file's size and SHA-256.

=================================  ==========  ===============  =============
Files                              MB          Sign-off run     Commit
=================================  ==========  ===============  =============
``pra_bank`` GDS, LEF, netlist     47.9        bank_signoff_4   90b32e0
``pra_bank`` Liberty, 3 corners    0.9         bank_signoff_4   90b32e0
``pra_bank`` SPEF, 3 corners       138.2       bank_signoff_4   90b32e0
``pra_bank`` SDC, 2 modes          0.1         bank_signoff_4   90b32e0
``pra_top`` GDS, LEF, netlist      204.6       top_signoff_3    360b2e8
``pra_top`` Liberty, 3 corners     3.1         top_signoff_3    360b2e8
``pra_top`` SPEF, 3 corners        266.1       top_signoff_3    360b2e8
``pra_top`` SDC, 2 modes           0.4         top_signoff_3    360b2e8
=================================  ==========  ===============  =============

The Liberty views against their level's own timing, as the largest
difference of any port group's setup or hold slack, are given in the
following table in ps (tolerance 10 ps).

=========  ======  ======  ======
View       SS      TT      FF
=========  ======  ======  ======
pra_bank   -8.11   -5.30   -3.35
pra_top    -1.31   -1.04   -0.70
=========  ======  ======  ======

A first run failed the top's views at ``rst_n``, ``ring_rst_n`` and
``slice_id``, which the view read 324 to 512 ps better than the top:

::

  check_liberty: rst_n (input) setup: +974.15 ps in the design, +1447.12 ps in the view
  check_liberty: slice_id (input) setup: +4257.11 ps in the design, +4768.72 ps in the view

These ports are bounded by ``set_max_delay -ignore_clock_latency``, and the
view turns the bound into a setup arc that counts the clock latency. No
Liberty arc carries such a bound, so the three groups are listed as not
compared, every run prints their figures, and the chip must keep the
exceptions. The timer also warned that the top's views leave out path
exceptions with ``-through`` or ``-to``. The top's constraints have ``-to``
only on the crossings between ``clk`` and ``ring_clk``, and no compared port
group was off by more than 1.3 ps.

The bad inputs failed as follows.

::

  check_lef_def: FAIL block, 2 signal and 1 supply pins compared, 6 findings
  check_gds: FAIL block, 4 cells, 1 empty, 5 findings
  check_netlist: FAIL pra_top, 2 leaf cells, 1 pra_bank as view, 436 findings
  check_liberty: FAIL pra_bank_FF_slow_outputs 66 slacks, largest difference -313.53 ps at scan_out (output) setup, tolerance 10.0 ps, 28 findings
  handoff_manifest: FAIL, 1 problems, no manifest written
  every hand-off check failed on its bad input, as it must

3. Not checked
--------------

A bank view written with the driving cell in its constraints was tried as a
bad input, but the layout tool wrote the same view as without it, so the
fast view with the slow clock-to-output stands in. The timing views are
checked in functional mode only, and the SDC files are read back only by
the sessions that wrote them. The three SPEF files of each level are equal,
as the kit's extraction rules have one corner. The GDS shapes are not held
to the database here, which the sign-off command's drc check does. Every
figure that times an SRAM rests on its abstract model and is an estimate.
