six_bank_handoff_1: hand-off views of pra_top_6bank
===================================================

1. Run
------

``make SIX_BANK=1 handoff-check``, ``handoff-bad``, ``handoff`` and
``handoff-scan-enable`` on the development build at commit 229d07d (with
documents uncommitted), after six_bank_signoff_2 had its row in
``runs/runs.csv``; 2 minutes 28 s for the views and checks.

2. Results
----------

The 28 views were written into ``build/handoff/six_bank``: the top's GDS,
LEF, Liberty at SS, TT and FF in func and shift, netlist, SPEF and SDC by
mode, with the cell ``pra_top_6bank``, and release 1.1's 14 bank files,
byte-equal to release 1.1's manifest. Every check passed::

    check_lef_def: PASS pra_top_6bank, 433 signal and 2 supply pins compared, 0 findings
    check_gds: PASS pra_top_6bank, 264 cells, 0 empty, 0 findings
    check_netlist: PASS pra_top_6bank, 137049 leaf cells, 6 pra_bank as netlist, 0 findings
    check_liberty: PASS pra_top_6bank_SS 36 slacks, largest difference -1.09 ps at gnt1_valid (output) setup, tolerance 10.0 ps, 0 findings
    bank files: PASS, 14 files in build/handoff/six_bank as build/handoff/MANIFEST.tsv lists them
    handoff_manifest: PASS, 28 files, 554.7 MB, build/handoff/six_bank/MANIFEST.tsv

The manifest names six_bank_signoff_2 for the top and bank_signoff_10 for
the bank, and says that the tree had uncommitted changes (documents).
``handoff-bad`` failed on every bad input, among them a changed bank
abstract and a level without a sign-off run. The ``scan_en`` window at the
derivative's pin is 383.0 ps after a ``scan_clk`` edge to 914.2 ps before
the next at SS, and 241.5 to 547.0 ps at FF.
