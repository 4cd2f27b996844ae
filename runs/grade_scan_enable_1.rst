grade_scan_enable_1: the scan enable window of the 1,000 MHz grade
==================================================================

1. Run
------

``make GRADE=1000 handoff-scan-enable`` ran on the development build at
commit 912d31d, at four threads (18 s). It timed the ``scan_en`` pin of the
grade's top netlist in the hand-off folder of handoff_6, with the grade's
top and bank parasitics at SS and FF, and the capture constraints of
``flow/handoff/``.

2. Results
----------

::

  scan_enable: slow, 21465 pins, change from 338.4 ps after a rising edge of scan_clk to 752.8 ps before the next
  scan_enable: fast, 21465 pins, change from 181.3 ps after a rising edge of scan_clk to 461.0 ps before the next

The window is that of release 1.1 (handoff_4 and handoff_5) to the tenth of
a picosecond, as expected: the threshold swaps of the grade touch no cell
of the scan enable tree and no flop, and ``scan_clk`` keeps its period.
The hold limit lies at ``u_intake_1.skid_data[110]`` and the setup limit at
a clock gate's SE pin in ``bank[4]``, as in release 1.1.

3. Not checked
--------------

The run used the development build's hand-off folder, not one written from
a release run from an empty build folder.
