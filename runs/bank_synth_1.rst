bank_synth_1: first synthesis and outline of pra_bank
=====================================================

1. Run
------

The bank RTL was synthesized at the slow corner (SS, 0.63 V, 100 C) for the
937.5 MHz core clock, with every threshold flavour allowed, registers kept
by name and value, and only flops that have a scan twin
(``make synth-bank``). The synthesis estimate met the clock with no time to
spare; its ideal-wire report gave a worst slack of -75 ps, which placement
repair recovered (see bank_place_1).

The cells of the netlist are given in the following table. Area is the
Liberty area; the four SRAMs are counted apart.

==============  ======  =======  =========
Class           Cells   Share    Area um2
==============  ======  =======  =========
RVT             12,491  91.4 %   1,756.45
LVT                752   5.5 %      64.66
SLVT               415   3.0 %      29.85
Standard cells  13,658  100 %    1,850.96
SRAMs                4             (macro)
==============  ======  =======  =========

The netlist holds 1,809 flops (1,764 DFFHQNx1 and 45 DFFHQNx2) and 48 clock
gates. The planned bank size is 20,000 cells, and the specification's limit
for the synthesized netlist is 1.5 times 40,000 cells, so the bank is 32%
under its plan and far inside the limit.

2. Outline
----------

The height stays at 140 um, set by the 168 um slice strip less its two
14 um corridors. The width is solved for 54% utilization, counted as cells,
taps and macros over the core, from the areas in the following table.

=========================================================  ==========
Item                                                         Area um2
=========================================================  ==========
Standard cells after synthesis                               1,850.96
Scan swap, 1,809 flops x 0.0729 (SDFHxN over DFFHQNxN)         131.88
Taps and end caps, 2,048 x 0.108 x 0.270                        59.72
SRAMs, 4 x 16.720 x 84.000                                   5,617.92
Total                                                        7,660.48
=========================================================  ==========

The core needs 7,660.48 / 0.54 = 14,186 um2. With 510 rows of 0.270 um
(137.70 um) that is 103.02 um, rounded up to 1,908 sites (103.032 um).
A core margin of 1.080 um on each side gives a die of 105.192 x 140.000 um.
The first cut of the plan (114 x 140 um) assumed 20,000 cells and is 8.8 um
wider.

The SRAMs stand as two mirrored pairs, outer ones on the core edges and the
inner two back to back. Each pair channel is therefore
(103.032 - 4 x 16.720) / 2 = 18.076 um wide. With a keep-out of 1.080 um on
each SRAM side the channel rows are 15.916 um long, above the 14 um below
which a row beside a macro gets no tap. The first trial with a 2.16 um
keep-out would have left 13.756 um rows, so the keep-out was halved.

3. Open points
--------------

The outline follows this RTL. It must be solved again at RTL freeze, and the
top floorplan must take the new bank width (8 x 105.192 um in the strip).
