handoff_2: hand-off views of release 1.0
========================================

1. Run
------

``make handoff`` ran in the release clone after release_1, on the build
that bank_signoff_5 and top_signoff_4 signed off (final stage ``9_eco`` at
both levels). Its first call stopped because the manifest found no row for
bank_signoff_5 in ``runs/runs.csv``, which the release run does not write.
After the two records were committed (commit b43041a, which changes only
documents and run records against 33719a2), the second call wrote the
manifest in 24 seconds without remaking any view. Every file of the
manifest names 33719a2 as its source commit. ``make handoff-bad`` took a
few seconds and every check failed on its bad input.

::

  check_lef_def: PASS pra_bank, 108 signal and 2 supply pins compared, 0 findings
  check_lef_def: PASS pra_top, 433 signal and 2 supply pins compared, 0 findings
  check_gds: PASS pra_bank, 212 cells, 0 empty, 0 findings
  check_gds: PASS pra_top, 254 cells, 0 empty, 0 findings
  check_netlist: PASS pra_top, 177363 leaf cells, 8 pra_bank as netlist, 0 findings
  check_liberty: PASS pra_bank_SS 66 slacks, largest difference -8.11 ps at scan_out (output) setup, tolerance 10.0 ps, 0 findings
  check_liberty: PASS pra_top_FF 36 slacks, largest difference -0.70 ps at ring_out_data (output) setup, tolerance 10.0 ps, 0 findings
  handoff_manifest: PASS, 22 files, 661.3 MB, build/handoff/MANIFEST.tsv

2. Results
----------

The 22 files are those of handoff_1, now from ``9_eco``: for each level the
GDS (the top's merged with the bank's), the LEF abstract, Liberty at SS, TT
and FF, the netlist, SPEF per corner and SDC per mode. Their SHA-256 are in
the manifest, which stays in the build folder with the views. The bank's
LEF and Liberty views are byte-equal to those of handoff_1's build; the GDS
of both levels is now streamed from ``9_eco``.

3. Not checked
--------------

As in handoff_1: ``rst_n``, ``ring_rst_n`` and ``slice_id`` are not compared
in the Liberty check, since their ``set_max_delay -ignore_clock_latency``
bounds have no Liberty arc; the views are written in functional mode only;
the SPEF of the three corners are one extraction.
