six_bank_handoff_4: release 1.3's derivative views from release_6's build
=========================================================================

``make SIX_BANK=1 handoff``, ``handoff-bad`` and ``handoff-scan-enable``
in the build of the release run (release_6, commit 5f18c2d) on commit
4685ed5, after handoff_12. No layout stage ran. The manifest names release
1.3, six_bank_signoff_4 and bank_signoff_12, with source commit 5f18c2d.

Every check passed with the figures of six_bank_handoff_3: LEF against DEF
(433 signal pins), GDS (264 cells), the netlists (32,997 and 136,677 leaf
cells), the Liberty views of ``pra_top_6bank`` within 1.31 ps in func and
1.06 ps in shift and capture, and the bank files against the slice's
manifest of handoff_12::

  bank files: PASS, 14 files in build/handoff/six_bank as build/handoff/MANIFEST.tsv lists them
  handoff_manifest: PASS, 28 files, 551.6 MB, build/handoff/six_bank/MANIFEST.tsv

Each bad input failed as it must. The ``scan_en`` window at the
derivative's pin is 347.1 ps after a rising edge of ``scan_clk`` to 946.0
ps before the next at SS, and 187.1 to 554.5 ps at FF.
