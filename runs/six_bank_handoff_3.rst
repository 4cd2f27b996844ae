six_bank_handoff_3: the derivative's views of release 1.3
==========================================================

``make SIX_BANK=1 handoff`` and ``make SIX_BANK=1 handoff-bad`` in the
development build after make_signoff_2 and handoff_11, with
six_bank_signoff_3 and bank_signoff_11 as the sign-off runs, on commit
f9f4180. The top's shift views were written with ``scan_en`` left free, as
handoff_11 gives the reason for.

Every view check passed: LEF against DEF (433 signal and 2 supply pins),
GDS (264 cells), the netlist with the banks as views and as netlists
(32,997 and 136,677 leaf cells), the Liberty views of ``pra_top_6bank``
within 1.31 ps in func and 1.06 ps in shift and capture of its own timing,
and the bank files against the slice's manifest of handoff_11:

::

  bank files: PASS, 14 files in build/handoff/six_bank as build/handoff/MANIFEST.tsv lists them
  handoff_manifest: PASS, 28 files, 551.6 MB, build/handoff/six_bank/MANIFEST.tsv

Each bad input failed as it must, the changed bank file and the level
without a sign-off run included. ``make SIX_BANK=1 handoff-scan-enable``
gave the window of ``scan_en`` at the derivative's pin:

::

  scan_enable: slow, 16911 pins, change from 347.1 ps after a rising edge of scan_clk to 946.0 ps before the next
  scan_enable: fast, 16911 pins, change from 187.1 ps after a rising edge of scan_clk to 554.5 ps before the next

These are development-build figures. The release's views are written from
the release run's build.
