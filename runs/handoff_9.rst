handoff_9: the 1,000 MHz grade's hand-off views from release_5's build
======================================================================

1. Run
------

In the build of release_5, at commit 7af4c58, ``make GRADE=1000 handoff``
(121 s) wrote the grade's 28 views into ``build/handoff/grade_1000/`` from
the bank's ECO stage (``build/pra_bank_1000``, ``10_eco``) and the top's
(``build/pra_top_1000``, ``11_eco``), with the parasitics of the grade's
release runs, ran every view check and wrote the manifest. ``make
GRADE=1000 handoff-bad`` and ``make GRADE=1000 handoff-scan-enable``
followed. The manifest script no longer takes ``--open-allowed`` (commit
d6a6cfc), so the grade is handed off only from sign-off runs that PASS.

2. Results
----------

Every view check passed. The abstracts match their DEFs (108 and 433
signal pins), both GDS files hold their cells with none empty (212 and 256
cells), the netlists link (17,281 and 39,266 leaf cells), and each Liberty
view lies within the 10 ps tolerance of its level's own timing in func,
shift and capture at SS, TT and FF; the largest difference is -8.11 ps at
the bank's ``scan_out`` at SS, as in handoff_6. The SDC views give ``clk``
1,000.0 ps. The manifest's first lines read::

  # release 1.2, 1,000 MHz grade
  # hand-off written on tree 7af4c58

with source commit 28ade8d and the covering runs pra_bank_1000_signoff_5
and pra_top_1000_signoff_5 for every file (28 files, 669.6 MB). ``make
GRADE=1000 handoff-bad`` failed every check on its bad input, as it must,
a failed sign-off report included. The ``scan_en`` window is release
1.1's: 338.4 ps after a rising edge of ``scan_clk`` to 752.8 ps before the
next at SS, 181.3 and 461.0 ps at FF.

3. Not checked
--------------

SRAM paths in the views rest on the SRAM's abstract model and are
estimates. The CI command (ci_8) ran beside these targets.
