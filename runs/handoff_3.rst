handoff_3: shift-mode views of both levels, and capture
=======================================================

1. Run
------

The hand-off of release 1.0 (handoff_2) held Liberty views in functional
mode only. Commits 96ab760 to 603dbe3 add a shift view of each level at SS,
TT and FF, check them in shift and in capture, and report when ``scan_en``
may change at the top's pin. Every run below used the release 1.0 build
(bank_signoff_5, top_signoff_4, final stage ``9_eco`` at both levels) and at
most four cores. No layout stage ran, because every content stamp of both
levels matched its inputs.

A first ``make -j2 handoff-check`` on the uncommitted tree took 5 minutes
3 seconds. The hand-off's scripts in the checkout were newer than the
build, so it also remade both netlists, the four SDC files, the top's
abstract and the top's three functional views, since ``timing_model.tcl``
now names the library after its file. All 22 files of release 1.0 came out
byte-equal to the release's (SHA-256 against its manifest). The six shift
views and the shift and capture checks were then deleted, and ``make -j2
handoff`` on tree 603dbe3 wrote them again in 3 minutes 4 seconds, ran
every check and wrote the manifest.

::

  hand-off timing views: pra_bank, shift
  hand-off timing view: pra_top, shift, SS
  check_liberty: PASS pra_bank_shift_SS 66 slacks, largest difference -8.11 ps at scan_out (output) setup, tolerance 10.0 ps, 0 findings
  check_liberty: PASS pra_top_shift_SS 36 slacks, largest difference -0.96 ps at gnt0_valid (output) setup, tolerance 10.0 ps, 0 findings
  check_liberty: PASS pra_bank_capture_SS 66 slacks, largest difference -8.11 ps at scan_out (output) setup, tolerance 10.0 ps, 0 findings
  check_liberty: PASS pra_top_capture_FF 36 slacks, largest difference -0.85 ps at scan_out (output) setup, tolerance 10.0 ps, 0 findings
  handoff_manifest: PASS, 28 files, 665.3 MB, build/handoff/MANIFEST.tsv

``make -j2 handoff-bad`` took 7 seconds and every check failed on its bad
input, the new one among them. ``make handoff-scan-enable`` took 35
seconds.

2. Results
----------

The hand-off before and after is given in the following table.

==============================  ==============  ==============
Item                            handoff_2       handoff_3
==============================  ==============  ==============
Files in the manifest           22              28
Liberty views per level         3 (func)        6 (func, shift)
Liberty checks                  6               18
Bad inputs of check_liberty     1               2
==============================  ==============  ==============

The new files are given in the following table. They name the release's
commit 33719a2 as their source, and the manifest's first line names tree
603dbe3, which wrote them.

====================================  ======  ===============
Files                                 MB      Sign-off run
====================================  ======  ===============
``pra_bank_shift_SS/TT/FF.lib``       0.9     bank_signoff_5
``pra_top_shift_SS/TT/FF.lib``        3.1     top_signoff_4
====================================  ======  ===============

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
pra_top_shift     shift      -0.96   -0.90   -0.85
pra_top_shift     capture    -0.96   -0.90   -0.85
================  =========  ======  ======  ======

The worst difference of any view is -8.11 ps, at the bank's ``scan_out``
setup at SS, in all three of its modes. ``rst_n``, ``ring_rst_n`` and
``slice_id`` are not compared, as before. In shift and capture the view
reads them 283 to 489 ps better than the top, since their bound of
10,000 ps ignores the clock latency that the view counts.

Capture views were written once to decide whether the hand-off needs them,
into ``build/handoff_work/capture/``, in the same sessions as the shift
views but from ``flow/handoff/pra_bank_capture.sdc`` (``bank_view.tcl``
with ``MODE=capture VIEW_SDC=...``) and from the driver-free copy of
``flow/handoff/pra_top_capture.sdc`` (``timing_model.tcl``). The bank's, at
SS, TT and FF, were byte-equal to its shift views but for the library name.
The top's, at SS and FF, differed from its shift views in one table, the
hold arc of ``gnt0_ready`` into the grant output clock gate, where capture
needs 3.62 ps (SS) and 2.34 ps (FF) less than the shift view gives. Every
other table agreed within 0.02 ps. At the port groups, each level's own
capture timing equalled its shift timing within 0.02 ps. The hand-off
therefore names the shift views for capture, and the check times them in
capture at every corner.

No view carries ``scan_en``. ``make handoff-scan-enable`` frees it in
capture and launches it at a rising edge of ``scan_clk``:

::

  scan_enable: slow, 21465 pins, change from 338.2 ps after a rising edge of scan_clk to 752.8 ps before the next
  scan_enable: hold limit at u_intake_1.skid_data[110]$_DFF_P_/SE, setup limit at bank[4].u_bank/u_write_buffer.g_record[18].u_gate.u_icg/SE
  scan_enable: fast, 21465 pins, change from 181.3 ps after a rising edge of scan_clk to 461.0 ps before the next

The new bad input, the top's functional FF view passed off as its shift
view, failed the shift check by 10 ns, because its arcs hang on ``clk``:

::

  functional_as_shift: build/handoff/pra_top/pra_top_FF.lib written as library pra_top_shift_FF
  check_liberty: FAIL pra_top_shift_FF_functional 36 slacks, largest difference -10007.33 ps at gnt0_ready (input) setup, tolerance 10.0 ps, 22 findings
  every hand-off check failed on its bad input, as it must

The bank has no such bad input, because its functional and shift views have
the same arcs and tables, so one would pass in place of the other without
fault.

3. Not checked
--------------

Capture is not a sign-off mode: only its port timing is compared here, and
its internal paths, among them the crossings between the core and ring
domains that share ``scan_clk`` in test mode, are not timed. The capture
views were compared at SS and FF for the top and are not kept. The scan
enable window rests on the driver that the constraints assume at every
input (``BUFx4_ASAP7_75t_R``). The three SPEF files of each level are one
extraction, and every figure that times an SRAM rests on its abstract model
and is an estimate.
