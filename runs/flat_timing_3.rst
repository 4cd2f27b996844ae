flat_timing_3: boundary paths of each bank copy and the skew split
==================================================================

1. Run
------

The flat timing of flat_timing_2 was run again on the same sign-off
outputs (top_signoff_3, bank_signoff_4), with a new section that finds,
for each bank copy, the worst setup and hold path through each group of
its pins (``make flat-timing clock-table``). The four scenes ran side by
side on four cores in 11 min 40 s of wall time. Every figure of
flat_timing_2 came out unchanged, and the clock arrival files are
identical. The pin groups are the following: probe (``probe_*``), commit
(``commit_*``) and control (``rst``, ``clear_start``) from spine
registers into the bank, result (``result_*``) and status
(``almost_full``, ``idle``, ``clear_busy``) from the bank into spine
registers, and the scan pins, which chain the banks to each other.

The distance is that of the bank's middle from the middle of the die,
where the clock root and the spine are. The slack in the following
tables is the worst of the three input groups (in) and of the two output
groups (out), in ps.

::

  Worst boundary slack by instance, func mode, near to far on each side (ps)
  
  instance             um   in su SS   in su FF   in ho SS   in ho FF  out su SS  out su FF  out ho SS  out ho FF
  bank[3].u_bank    103.5      470.5      745.5       85.9       32.6      471.9      757.1      115.6       50.2
  bank[2].u_bank    218.6      274.3      660.5       94.5       21.1      333.7      670.0      117.4       59.9
  bank[1].u_bank    333.8      226.2      636.4      101.9       17.5      276.8      618.7      129.3       63.7
  bank[0].u_bank    449.0      212.9      632.9      208.1       58.3      194.7      567.8      196.3      119.4
  bank[7].u_bank    103.5      433.1      746.8       84.3       30.4      477.7      763.2      125.5       43.0
  bank[6].u_bank    218.7      309.7      679.8       99.8       34.1      309.5      672.7      143.9       68.6
  bank[5].u_bank    333.9      210.0      634.5      131.8       42.3      227.4      617.7      272.7      140.9
  bank[4].u_bank    449.1      215.0      623.4      202.9       72.4      246.1      613.5      329.0      180.9
  
  Worst boundary slack by instance, shift mode, near to far on each side (ps)
  
  instance             um   in su SS   in su FF   in ho SS   in ho FF  out su SS  out su FF  out ho SS  out ho FF
  bank[3].u_bank    103.5     9403.8     9678.8       85.9       32.6     9405.2     9690.4      115.6       50.2
  bank[2].u_bank    218.6     9207.6     9593.8       94.5       21.1     9267.0     9603.3      117.4       59.9
  bank[1].u_bank    333.8     9159.5     9569.7      101.9       17.5     9210.2     9552.0      129.3       63.7
  bank[0].u_bank    449.0     9146.2     9566.3      208.1       58.3     9128.0     9501.1      196.3      119.4
  bank[7].u_bank    103.5     9366.4     9680.1       84.3       30.4     9411.0     9696.6      125.5       43.0
  bank[6].u_bank    218.7     9243.1     9613.1       99.8       34.1     9242.8     9606.0      143.9       68.6
  bank[5].u_bank    333.9     9143.3     9567.8      131.8       42.3     9160.8     9551.0      272.7      140.9
  bank[4].u_bank    449.1     9148.4     9556.7      202.9       72.4     9179.5     9546.8      329.0      180.9
  

In shift mode every hold figure equals that of func, because both modes
clock the same registers through the same muxes, and setup is above
+9,128 ps against the 10,000 ps period.

The paths behind the FF hold figures of the input groups are listed
below (mode, corner, instance, direction, check, slack, group, launch and
capture clock arrival, start and end register).

::

  func   fast   bank[3].u_bank   in    hold      32.6 control    281.9   321.0  u_status.bank_rst[3]$_DFF_P_ -> bank[3].u_bank/rst_q$_DFF_P_
  func   fast   bank[2].u_bank   in    hold      21.1 control    278.4   327.7  u_status.bank_rst[2]$_DFF_P_ -> bank[2].u_bank/rst_q$_DFF_P_
  func   fast   bank[1].u_bank   in    hold      17.5 control    277.8   332.5  u_status.bank_clear_start[1]$_DFF_P_ -> bank[1].u_bank/clear_start_q$_DFF_P_
  func   fast   bank[0].u_bank   in    hold      58.3 control    278.4   341.4  u_status.bank_rst[0]$_DFF_P_ -> bank[0].u_bank/rst_q$_DFF_P_
  func   fast   bank[7].u_bank   in    hold      30.4 control    278.8   319.1  u_status.bank_rst[7]$_DFF_P_ -> bank[7].u_bank/rst_q$_DFF_P_
  func   fast   bank[6].u_bank   in    hold      34.1 probe      287.5   324.8  u_issue.probe_valid_1[6]$_DFF_P_ -> bank[6].u_bank/probe_valid_q[1]$_DFF_P_
  func   fast   bank[5].u_bank   in    hold      42.3 control    289.4   329.9  u_status.bank_clear_start[5]$_DFF_P_ -> bank[5].u_bank/clear_start_q$_DFF_P_
  func   fast   bank[4].u_bank   in    hold      72.4 probe      289.3   337.7  u_issue.probe_valid_1[4]$_DFF_P_ -> bank[4].u_bank/probe_valid_q[1]$_DFF_P_

The worst setup paths at SS of the output groups are these.

::

  func   slow   bank[3].u_bank   out   setup    471.9 status     558.0   475.8  bank[3].u_bank/u_write_buffer.almost_full$_DFF_P_ -> u_status.full_seen[3]$_DFF_P_
  func   slow   bank[2].u_bank   out   setup    333.7 status     556.9   484.8  bank[2].u_bank/u_clear.busy$_DFFE_PP_ -> u_status.clear_busy_seen[2]$_DFF_P_
  func   slow   bank[1].u_bank   out   setup    276.8 status     546.0   472.6  bank[1].u_bank/u_write_buffer.almost_full$_DFF_P_ -> u_status.full_seen[1]$_DFF_P_
  func   slow   bank[0].u_bank   out   setup    194.7 status     548.1   484.3  bank[0].u_bank/u_clear.busy$_DFFE_PP_ -> u_status.clear_busy_seen[0]$_DFF_P_
  func   slow   bank[7].u_bank   out   setup    477.7 status     555.8   474.2  bank[7].u_bank/u_write_buffer.almost_full$_DFF_P_ -> u_status.full_seen[7]$_DFF_P_
  func   slow   bank[6].u_bank   out   setup    309.5 status     549.4   474.2  bank[6].u_bank/u_write_buffer.almost_full$_DFF_P_ -> u_status.full_seen[6]$_DFF_P_
  func   slow   bank[5].u_bank   out   setup    227.4 status     542.5   474.2  bank[5].u_bank/u_write_buffer.almost_full$_DFF_P_ -> u_status.full_seen[5]$_DFF_P_
  func   slow   bank[4].u_bank   out   setup    246.1 result     534.6   474.2  bank[4].u_bank/g_lane[0].u_result.result_free$_DFF_P_ -> u_decide.found_free_0[4]$_DFF_P_

The script's verdicts are the following.

::

  clock_table: PASS insertion 574.7 ps, late at SS (limit 595)
  clock_table: PASS skew across the hierarchy 42.1 ps at func_slow (limit 100); bank means apart 16.5 ps, bank means -22.0 to -5.5 ps off the spine
  clock_table: PASS skew across the hierarchy 36.8 ps at func_fast (limit 100); bank means apart 21.0 ps, bank means -7.1 to +13.9 ps off the spine
  clock_table: PASS spine to bank setup at func_slow worst +210.0 ps at bank[5].u_bank (probe)
  clock_table: PASS spine to bank hold at func_slow worst +84.3 ps at bank[7].u_bank (control)
  clock_table: PASS bank to spine setup at func_slow worst +194.7 ps at bank[0].u_bank (status)
  clock_table: PASS bank to spine hold at func_slow worst +115.6 ps at bank[3].u_bank (result)
  clock_table: PASS scan chain setup at func_slow worst +232.5 ps at bank[0].u_bank (scan_in)
  clock_table: PASS scan chain hold at func_slow worst +71.8 ps at bank[7].u_bank (scan_in)
  clock_table: PASS spine to bank setup at func_fast worst +623.4 ps at bank[4].u_bank (probe)
  clock_table: PASS spine to bank hold at func_fast worst +17.5 ps at bank[1].u_bank (control)
  clock_table: PASS bank to spine setup at func_fast worst +567.8 ps at bank[0].u_bank (status)
  clock_table: PASS bank to spine hold at func_fast worst +43.0 ps at bank[7].u_bank (result)
  clock_table: PASS scan chain setup at func_fast worst +409.1 ps at bank[0].u_bank (scan_in)
  clock_table: PASS scan chain hold at func_fast worst +11.7 ps at bank[0].u_bank (scan_in)

2. Trend
--------

Setup at SS falls from near to far on both sides, as the wire to the
bank grows: the inputs from +470.5 and +433.1 ps at the copies next to
the spine to +212.9 and +215.0 ps at the ends, the outputs from +471.9
and +477.7 ps to +194.7 and +246.1 ps. The worst is +194.7 ps on
``bank[0]``, from ``u_clear.busy`` to ``u_status.clear_busy_seen[0]``.

Hold at FF does not follow the distance. The input groups hold worst in
the middle of the west side (+17.5 ps at ``bank[1]``, +21.1 ps at
``bank[2]``), against +32.6 and +30.4 ps at the near copies and +58.3 and
+72.4 ps at the far ones. These paths end at the control registers
(``rst_q``, ``clear_start_q``) or at ``probe_valid_q``. Their capture
clock comes 37 to 63 ps after their launch clock at FF, most of it from
the early and late derates, and the part that the trunk adds grows with
distance (the copy's mean against the spine's, -7.1 ps at ``bank[7]`` to
+13.9 ps at ``bank[0]``). The longer wire of the far copies more than
makes up for it. No boundary hold at FF is under 10 ps. The closest
boundary path is the scan path from the top port ``scan_in[2]`` into
``bank[0]`` in func mode (+11.7 ps, the run's worst hold), which starts
at its input delay from the mean arrival and is captured by the latest
copy at FF.

3. Skew split
-------------

The arrivals at the output of every trunk, delay and tap buffer were
read at SS and FF in two further sta sessions on the same inputs, which
loaded the design as the flat run does and printed those pins only (the
script is not part of the flow). They are given in the following table,
midway between early and late, in ps. The bank flops follow their tap by
223.0 ps at SS and 133.9 ps at FF in every copy, and the spine flops'
mean lies at 518.6 and 298.8 ps.

=========  ======  ======  ===========  ===========  =============  =============
Copy       Delays  Trunk   Tap SS       Tap FF       Mean off       Mean off
                   stages                            spine SS       spine FF
=========  ======  ======  ===========  ===========  =============  =============
bank[3]    5       1       290.0        159.6        -5.5           -5.3
bank[2]    3       2       285.4        165.8        -10.1          +1.0
bank[1]    1       3       279.0        170.1        -16.5          +5.2
bank[0]    0       4       278.4        178.8        -17.3          +13.9
bank[7]    5       1       287.9        157.9        -7.6           -7.1
bank[6]    3       2       282.2        162.8        -13.5          -2.2
bank[5]    1       3       275.8        167.6        -19.8          +2.8
bank[4]    0       4       273.6        174.8        -22.0          +9.9
=========  ======  ======  ===========  ===========  =============  =============

The 22.0 ps of the split is ``bank[4]`` at SS. It has two parts. The
spine is 5.5 ps later than the latest copy, ``bank[3]``, and the trunk
spreads the copies over 16.5 ps at SS. A delay cell takes 22.8 ps at SS
and 11.5 ps at FF, a trunk stage with its 115 um of wire about 40 ps at
SS and 28 ps at FF, because the wire does not speed up at FF. Five delay
cells therefore stand for three trunk stages at SS only, so the near
copies lag at SS and lead at FF. The trunk was balanced at clock tree
synthesis on estimated wires within 6.5 ps at SS (top_cts_1). The routed
trunk on M6 and M7 reaches the far taps earlier than that estimate. The
spine was 14 to 21 ps after the bank means already at clock tree
synthesis, because its balance stops within half a delay cell of a
target taken from the bank's Liberty. No count of whole delay cells
ahead of the taps or the spine brings the worst offset below 21.4 ps at
both corners.

Read as the specification states the spine-to-bank share, the spread of
the spine's sinks beyond the range of all bank sinks (arrivals midway
between early and late), the spine reaches 4.9 ps beyond the bank sinks at
SS and stays inside their range at FF, against the 20 ps share. The
22.0 ps above measures the spine's mean against the earliest bank mean, and
so counts the 16.5 ps spread of the taps, which is the share between bank
instances, a second time. A split of 30, 40 and 30 ps was proposed from the
22.0 ps and withdrawn after review (design review, DR-28 to DR-32), because
a wider spine share would allow spine-to-bank hold at ``bank[0]`` at FF to
fall below zero. The split stays 40, 40 and 20 ps.

A fix that would bring the taps closer at both corners, which was not run
and is not needed for the share, lies in the clock structure.

* Each side's trunk is built as a balanced tree in place of a chain: the
  root drives one BUFx16f in the north corridor at the middle of the
  side's bank row (x = 228.4 um west, 780.9 um east), that one drives a
  BUFx16f between each pair of banks (x = 113.2 and 343.6 um west, 665.7
  and 896.1 um east), and each of those drives the two taps. Every pin
  then sees the same three buffers and the same 276, 115 and 58 um of
  trunk wire, so near and far copies scale alike from SS to FF, and the
  delay chains ahead of the taps go.
* The balance of the taps and of the spine reads the routed trunk at SS
  and FF and keeps the delay count with the smaller of the two worst
  offsets, taking cells out as well as putting them in.
* With the present chain, the last spine delay cell (``clock_delay_21``,
  BUFx2) drives the spine's BUFx16f root in 28.5 ps at SS and 14.5 ps at
  FF, against 22.8 and 11.5 ps for the others. A stronger cell there
  would bring the spine about 5.7 ps earlier at SS and 3 ps at FF, and
  the copies to about -16.3 to +0.2 ps off it at SS and -4 to +17 ps at
  FF. These figures are estimates from the arrivals above.

4. Not checked
--------------

The scan pins have no timed path in shift mode except the
``scan_out`` of ``bank[7]``, because the chain flops next to them sit
behind clock gates that pass no edge in these runs. The fix of section 3
was not run. Paths that touch the SRAMs rest on their typical-only view
and are estimates. The top's SPEF is one extraction at every corner, so
wire delays are the same at SS and FF.
