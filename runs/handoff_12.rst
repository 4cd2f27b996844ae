handoff_12: release 1.3's slice and grade views from release_6's build
======================================================================

``make handoff``, ``make handoff-bad`` and ``make handoff-scan-enable``,
then the same three with ``GRADE=1000``, in the build of the release run
(release_6, commit 5f18c2d) on commit 4685ed5, whose hand-off scripts write
the top's shift views with ``scan_en`` free (handoff_11). No layout stage
ran. The slice's manifest names release 1.3, bank_signoff_12 and
counter_clear_signoff_11, and the grade's names pra_bank_1000_signoff_7 and
pra_top_1000_signoff_8. Every file's source commit is 5f18c2d.

Every check passed for both, with the figures of handoff_11: LEF against
DEF (108 and 433 signal pins), GDS (212 and 259 cells for the slice, 260
for the grade's top), the netlists (17,281, 41,382 and 179,622 leaf
cells), and the Liberty views within 8.11 ps for the bank and 1.36 ps for
the top in func and 1.15 ps in shift and capture::

  check_liberty: PASS pra_top_shift_SS 36 slacks, largest difference -1.15 ps at gnt0_valid (output) setup, tolerance 10.0 ps, 0 findings
  handoff_manifest: PASS, 28 files, 677.9 MB, build/handoff/MANIFEST.tsv
  handoff_manifest: PASS, 28 files, 677.9 MB, build/handoff/grade_1000/MANIFEST.tsv

Each bad input failed as it must. The ``scan_en`` window at the pin is
that of handoff_11 for both, 370.3 ps after a rising edge of ``scan_clk``
to 897.3 ps before the next at SS, and 243.4 to 548.0 ps at FF. The GDS
files differ from the development build's only in the write times of
their structures (1,696 bytes in the bank's, 8 for each of its 212
cells).
