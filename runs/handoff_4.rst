handoff_4: hand-off views of release 1.1
========================================

1. Run
------

``make -j2 handoff`` and then ``make -j2 handoff-bad`` ran on the tree of
commit 5f61552, in the build folder of counter_clear_signoff_3, after that
run had passed and written the ECO's record. Release 1.1 hands off the
released bank as it is and the top after the counter clear ECO (stage
``10_eco`` in ``build/counter_clear/pra_top``). No layout stage ran. The
bank's views come from its release 1.0 layout, rebuilt in this folder and
signed off there by bank_signoff_6, and the top's from the ECO'd layout
signed off by counter_clear_signoff_3. The two targets took about 4
minutes together, beside the start of the ECO's release run.

2. Results
----------

Every check passed, and the manifest names the release and the run that
covers each file::

  check_lef_def: PASS pra_top, 433 signal and 2 supply pins compared, 0 findings
  check_gds: PASS pra_top, 256 cells, 0 empty, 0 findings
  check_netlist: PASS pra_top, 39266 leaf cells, 8 pra_bank as view, 0 findings
  check_netlist: PASS pra_top, 177506 leaf cells, 8 pra_bank as netlist, 0 findings
  check_liberty: PASS pra_top_SS 36 slacks, largest difference -1.31 ps at ring_out_data (output) setup, tolerance 10.0 ps, 0 findings
  handoff_manifest: PASS, 28 files, 669.6 MB, build/handoff/MANIFEST.tsv

The first lines of the manifest are::

  # release 1.1
  # hand-off written on tree 5f61552
  file                 ...  level     source                               source_commit  signoff_run
  pra_bank/pra_bank.gds ... pra_bank  build/pra_bank/views/pra_bank.gds    3ce2b44        bank_signoff_6
  pra_top/pra_top.gds   ... pra_top   build/counter_clear/pra_top/pra_top.gds  65bb9d7    counter_clear_signoff_3

The Liberty check's largest difference between each view and its level's
own timing is given in the following table in ps (tolerance 10 ps). The
capture rows time the shift views against each level in capture.

================  =========  ======  ======  ======
View              Mode       SS      TT      FF
================  =========  ======  ======  ======
pra_bank          func       -8.11   -5.30   -3.35
pra_bank_shift    shift      -8.11   -5.30   -3.35
pra_bank_shift    capture    -8.11   -5.30   -3.35
pra_top           func       -1.31   -1.04   -0.70
pra_top_shift     shift      -0.95   -0.90   -0.85
pra_top_shift     capture    -0.95   -0.90   -0.85
================  =========  ======  ======  ======

The bank's figures equal those of handoff_3, and the top's are within
0.01 ps of release 1.0's, because no port path of the top passes through
the changed logic. ``make handoff-bad`` failed every check on its bad
input (``every hand-off check failed on its bad input, as it must``).
``make handoff-scan-enable`` gave the ``scan_en`` window of handoff_3
within 0.2 ps: from 338.4 ps after a rising edge of ``scan_clk`` to 752.8
ps before the next at SS, and from 181.3 ps to 461.0 ps at FF.

3. Not checked
--------------

The views were not compared byte for byte with those of release 1.0, whose
build is not on this machine. The bank's SPEF is the same file at every
corner, because one set of RC rules serves them all. The hand-off was made
from this build folder, not from the clean build that a release run makes.
