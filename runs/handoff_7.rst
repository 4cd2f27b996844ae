handoff_7: hand-off views of release 1.1 from release_4's build
===============================================================

1. Run
------

``make handoff`` (223 s), ``make handoff-bad`` and ``make
handoff-scan-enable`` ran in the build folder of release_4 (a clean clone
with an empty build folder, ``make signoff RELEASE=1`` on commit 60775df),
after that run had ended. The tree was first brought to commit 9f60c76,
which adds only the run records, so that ``runs/runs.csv`` names
release_4's sign-off runs. No layout stage ran.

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
  # hand-off written on tree 9f60c76
  file                  ...  level     source                                   source_commit  signoff_run
  pra_bank/pra_bank.gds ...  pra_bank  build/pra_bank/views/pra_bank.gds        60775df        bank_signoff_9
  pra_top/pra_top.gds   ...  pra_top   build/counter_clear/pra_top/pra_top.gds  60775df        counter_clear_signoff_8

The Liberty check passed on all 18 views, with the largest differences of
handoff_5 at every corner and mode: -8.11, -5.30 and -3.35 ps for the bank
at SS, TT and FF in func, shift and capture; -1.31, -1.04 and -0.70 ps for
the top in func, and -0.95, -0.90 and -0.85 ps in shift and capture
(tolerance 10 ps). ``make handoff-bad`` failed every check on its bad input
(``every hand-off check failed on its bad input, as it must``). ``make
handoff-scan-enable`` gave the ``scan_en`` window of handoff_5: from
338.4 ps after a rising edge of ``scan_clk`` to 752.8 ps before the next at
SS, and from 181.3 ps to 461.0 ps at FF.

3. Not checked
--------------

The views were not compared byte for byte with handoff_5's, whose build
folder is gone; their count, total size and check figures are equal. The
grade's views were not written from this build (release_4, section 4);
handoff_6 stands for them.
