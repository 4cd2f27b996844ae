handoff_5: hand-off views of release 1.1 from the release build
===============================================================

1. Run
------

``make handoff``, ``make handoff-bad`` and ``make handoff-scan-enable`` ran
in the build folder of release_2 (a clean clone with an empty build folder,
``make signoff RELEASE=1`` on commit bf74b8e), after that run had ended
with exit status 0. The tree was first brought to commit 070e87a, which
adds only the run records, so that ``runs/runs.csv`` names release_2's
sign-off runs. The views were written once straight after release_2, on
tree bf74b8e (191 s, every check passing), and again on 070e87a (23 s),
whose manifest is the one handed off. No layout stage ran.

2. Results
----------

Every check passed, and the manifest names the release, the commit of the
release build and the run that covers each file::

  check_lef_def: PASS pra_bank, 108 signal and 2 supply pins compared, 0 findings
  check_lef_def: PASS pra_top, 433 signal and 2 supply pins compared, 0 findings
  check_gds: PASS pra_bank, 212 cells, 0 empty, 0 findings
  check_gds: PASS pra_top, 256 cells, 0 empty, 0 findings
  check_netlist: PASS pra_bank, 17281 leaf cells, 4 fakeram_256x128 as view, 0 findings
  check_netlist: PASS pra_top, 39266 leaf cells, 8 pra_bank as view, 0 findings
  check_netlist: PASS pra_top, 177506 leaf cells, 8 pra_bank as netlist, 0 findings
  handoff_manifest: PASS, 28 files, 669.6 MB, build/handoff/MANIFEST.tsv

The first lines of the manifest are::

  # release 1.1
  # hand-off written on tree 070e87a
  file                  ...  level     source                                   source_commit  signoff_run
  pra_bank/pra_bank.gds ...  pra_bank  build/pra_bank/views/pra_bank.gds        bf74b8e        bank_signoff_7
  pra_top/pra_top.gds   ...  pra_top   build/counter_clear/pra_top/pra_top.gds  bf74b8e        counter_clear_signoff_5

The Liberty check's largest differences equal those of handoff_4 at every
corner and mode: -8.11, -5.30 and -3.35 ps for the bank at SS, TT and FF
in func, shift and capture; -1.31, -1.04 and -0.70 ps for the top in func,
and -0.95, -0.90 and -0.85 ps in shift and capture (tolerance 10 ps).
``make handoff-bad`` failed every check on its bad input (``every hand-off
check failed on its bad input, as it must``). ``make handoff-scan-enable``
gave the ``scan_en`` window of handoff_4: from 338.4 ps after a rising edge
of ``scan_clk`` to 752.8 ps before the next at SS, and from 181.3 ps to
461.0 ps at FF.

The views' sizes equal those of handoff_4. The SPEF files differ from
handoff_4's only in their ``*DATE`` line. The GDS files differ in 6 bytes
for each structure (1,272 bytes in the bank's 212, 1,536 in the top's 256),
the count that the hour, minute and second of each structure's dates would
give. The DEFs that the views are written from are byte-equal.

3. Not checked
--------------

The GDS bytes that differ were counted and matched to the number of
structures, not decoded. The bank's SPEF is the same file at every
corner, because one set of RC rules serves them all.
