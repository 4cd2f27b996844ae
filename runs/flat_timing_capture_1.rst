flat_timing_capture_1: scan capture timing of release 1.0
=========================================================

1. Run
------

Both levels of release 1.0 were timed in scan capture, with ``test_mode``
at 1, ``scan_en`` at 0 and ``scan_clk`` at 10,000 ps on both clock muxes
(``constraints/test/pra_top_capture.sdc`` and
``constraints/test/pra_bank_capture.sdc``). The inputs were the sign-off
outputs of release 1.0 (top_signoff_4, bank_signoff_5), read from the
release build folder, and the scripts were those of commit 3945b8d.

::

  make flat-timing-capture TOP_SIGNOFF=.../signoff/pra_top BANK_SIGNOFF=.../signoff/pra_bank
  make bank-timing-capture BANK_SIGNOFF=.../signoff/pra_bank
  make flat-timing-capture-bad TOP_SIGNOFF=... BANK_SIGNOFF=...

The flat run links both levels' final netlists and SPEF, with the bank's
once for each of the eight copies, as the sign-off scenes do. Its two
scenes (capture at SS and at FF) ran side by side in 22 min 40 s, and the
bank alone took 1 min 18 s for both corners. A first flat run stopped with
a segmentation fault in sta while it listed the crossings, because the
script read clock arrivals while it still held the paths it had found. The
arrivals are now read after every path has been taken, as the boundary
section already did. With the changed script, ``make flat-timing`` on the
same inputs wrote summaries, clock arrival and boundary files byte-equal to
those of flat_timing_4 in all four func and shift scenes.

Every one of the 21,082 registers gets ``scan_clk`` in capture: 20,970 in
the core domain (6,466 in the spine and 1,813 in each bank copy, SRAM
clock pins included) and 112 in the ring domain, which is what the ring
mux's tree reaches. Flat timing in shift mode times only 485 of a bank's
sinks and 4,563 of the spine's, because its clock gates pass no edge with
their test enable held high. In capture the test enable is low and the
gates pass ``scan_clk``, so capture times the gated flops as well.

2. Results
----------

Capture meets setup and hold at both corners, on both levels. The worst
figures are given in the following table in ps, beside those of shift mode
from flat_timing_4.

============================  ===========  ==========  ===========  ==========  ==============
Paths                         Setup SS     Hold SS     Setup FF     Hold FF     Shift, SS / FF
============================  ===========  ==========  ===========  ==========  ==============
Whole slice, flat             +5,182.6     +23.5       +5,577.9     +10.4       +5,188.5 / +12.7
Core to ring crossings        +9,589.9     +116.7      +9,785.6     +43.5       not listed
Ring to core crossings        +9,117.8     +107.1      +9,556.3     +39.4       not listed
``scan_in*`` to registers     +5,403.0     +85.2       +5,666.0     +10.4       not listed
Registers to ``scan_out*``    +5,280.1     +302.3      +5,631.5     +131.3      not listed
``req*`` to registers         +5,452.8     +23.5       +5,690.2     +16.4       +5,446.9 / +35.4
Registers to ``gnt*``         +5,581.9     +125.4      +5,786.4     +46.7       +5,587.7 / +75.6
Bank alone                    +9,006.3     +15.7       +9,191.1     +13.6       not run
============================  ===========  ==========  ===========  ==========  ==============

The worst setup path is the ring output ``ring_out_data[6]``, the same as
in shift mode, against its 4,000 ps budget. The worst hold at SS is
``req1_data`` into the gated intake register ``u_intake_1.main_data[30]``
(+23.5 ps), and at FF the scan input ``scan_in[2]`` into the first chain
flop of ``bank[0]`` (+10.4 ps), a gated flop that shift-mode flat timing
does not reach::

  Startpoint: scan_in[2] (input port clocked by scan_clk)
  Endpoint: bank[0].u_bank/u_write_buffer.g_record[14].stored[7]$_DFF_P_
                      286.9  286.9   clock network delay (propagated)
       1    3.5   13.2   15.5  302.8 v port_buffer7996/Y (BUFx2_ASAP7_75t_R)
       1    0.6    5.1   15.7  318.5 v hold8594/Y (BUFx2_ASAP7_75t_R)
       1    0.7    6.7   16.3  334.8 v hold8595/Y (BUFx4_ASAP7_75t_R)
       1    3.2   10.3   18.5  353.3 v bank[0].u_bank/port_buffer4652/Y (BUFx4_ASAP7_75t_R)
       1    0.6    6.5   19.1  372.3 v bank[0].u_bank/hold5736/Y (BUFx4_ASAP7_75t_R)
                      344.8  344.8   clock network delay (propagated)
                              10.4   slack (MET)

In capture the scan enable is low, so that flop loads its functional
input, and this figure matters only in shift, where the clock reaches the
flop through the same open gate. It is the first flat figure for the path
in shift. The top's sign-off gives +7.9 ps for ``scan_in[0]`` of
``bank[0]`` through the bank's Liberty views.

3. Crossings between the core and ring domains
-----------------------------------------------

The core domain's registers see ``scan_clk`` midway between early and late
at 525.1 ps on average at SS (504.7 to 546.8 ps) and 309.4 ps at FF (293.3
to 330.1 ps), the ring domain's at 535.8 ps (534.7 to 537.1 ps) and 308.8 ps
(308.0 to 311.5 ps). The ring tree was balanced against the core tree for
shift mode at clock tree synthesis (top_cts_1), and at the registers on the
two ends of the crossing the arrivals midway between early and late agree
within about 2 ps at both corners. A crossing's hold must still cover the
spread between the early arrival at its launching register and the late
arrival at its capturing register: about 45 ps at FF (283.9 against 329.0
ps) and 85 ps at SS (487.9 against 573.0 ps). That spread is the 5% early
and late derate on two trees that share only the first stages of the
``scan_clk`` tree, so clock reconvergence gives back only 2.5 ps at FF and 4.8 ps
at SS.

The 42 crossing endpoints into the ring node (32 of the read data, 8 of
the status, and the first stages of the acknowledge and in-reset
synchronisers) and the 131 into the core domain (the first stage of the
request synchroniser and the registers loaded from the held address and
data) all hold. The layout repairs hold on these paths in the shift
constraints, in which they share ``scan_clk`` as they do in capture, so they
already carry the buffers that this gap needs. The worst at FF is the read
data::

  Startpoint: u_config.ring_rdata[19]$_DFF_P_
  Endpoint: u_ring_node.answer_data[19]$_DFFE_PP_
                      283.9  283.9   clock network delay (propagated)
       2    2.6   25.0   43.3  327.2 ^ u_config.ring_rdata[19]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
       1    0.5    8.8    7.9  335.1 v _30204_/Y (OAI22x1_ASAP7_75t_R)
       1    0.5    4.8   12.6  347.7 v hold19263/Y (BUFx2_ASAP7_75t_R)
       1    0.5    4.6   11.3  359.0 v hold19223/Y (BUFx2_ASAP7_75t_R)
       1    0.5    4.6   11.2  370.2 v hold19224/Y (BUFx2_ASAP7_75t_R)
       1    0.6    5.0   11.5  381.6 v hold19349/Y (BUFx2_ASAP7_75t_R)
                      329.0  329.0   clock network delay (propagated)
                              43.5   slack (MET)

Its 97.8 ps of data path covers the 45.1 ps between the two clock
arrivals, the 10 ps uncertainty and the flop's hold time. At SS the worst
is the acknowledge into its synchroniser, +116.7 ps behind four buffers.

4. Misses and changes
---------------------

No path misses, so no change list was written for the ECO stage. Capture
needs no exception inside ``scan_clk``. The boundary paths of the eight
bank copies in capture equal their functional figures at FF (control
+17.5 ps at ``bank[1]``, probes +31.7, commits +36.9, results +43.0, status
+56.9 ps), and the scan pins are +10.4 ps in and +28.5 ps out.

The three bad inputs of ``make flat-timing-capture-bad`` failed as they
must::

  flat_timing failed on the capture SDC without scan_clk on the ring mux, as it must
  bank_capture_timing failed on the shut clock gates, as it must
  the capture verdict failed on the negative crossing hold, as it must

The flat run refused the first with ``scan_clk reaches 20970 registers, not
112 more``, and the bank run the second with ``scan_clk reaches 485 of 1813
registers``.

5. Not checked
--------------

Capture was timed at 10,000 ps only. A capture at the core clock's period
(launch on capture) is not defined and was not timed, and capture is not
simulated. ``scan_en`` is held by case analysis in capture and shift, so its
changes between the two are timed only in functional mode, against the
core clock. The sign-off command has no capture mode, and the hand-off views
are written in functional mode only. ``scripts/clock_table.py`` reads the
four functional and shift scenes and cannot take the capture scenes, so no
capture clock table was made. The top's SPEF is one extraction at every
corner, and paths through the SRAMs rest on their typical-only view and are
estimates.
