flat_timing_1: pra_top and its banks timed as one design
========================================================

1. Run
------

The top's and the bank's final netlists and extracted parasitics, as the
whole sign-off runs wrote them (``build/signoff/pra_top`` and
``build/signoff/pra_bank``), were linked into one design in sta, with the
bank's SPEF read once for each of the eight copies under its instance path
(``make flat-timing``). Each mode and corner ran in a session of its own,
the four side by side, in about six minutes. The clock table was then
built from the four runs (``make clock-table``).

A first run stopped on the trunk nets of the first routed top, which
carried the names of their driving buffers:

::

  Found 8 partially unannotated drivers.
   clock_trunk_east_0/Y
    clock_delay_9/A

The script now stops on any driver with loads that lacks parasitics. The
1,374 drivers left without them reach no load (the 28 reserved request
bits and unused adder carries).

2. Slack
--------

The worst slack of each scene, and of the paths from ``req*`` and to
``gnt*`` that the design review asks for, is given in the following table
in ps.

==============================  ==========  ==========  ==========  ==========
Figure                          func SS     func FF     shift SS    shift FF
==============================  ==========  ==========  ==========  ==========
Setup WNS                       +41.1       +278.1      +5,188.5    +5,579.6
Hold WNS                        +25.0       +11.7       +39.9       +12.7
req* to registers, setup        +41.1       +278.1      +5,446.9    +5,688.5
req* to registers, hold         +25.0       +17.7       +73.4       +35.4
Registers to gnt*, setup        +219.1      +423.0      +5,587.7    +5,788.1
Registers to gnt*, hold         +126.1      +46.6       +175.9      +75.6
==============================  ==========  ==========  ==========  ==========

The worst setup path at SS runs from ``req1_valid`` through its port
buffer and the adder of the intake's free count into ``u_intake_1.ready``.
The worst hold path at FF lies inside ``bank[0].u_bank``, 11.7 ps against
the 13.6 ps that the bank's own sign-off gives at FF.

3. Clock table
--------------

The core clock's arrival at every flop and SRAM clock pin of each
instance is given in the following table, in ps, from the functional
runs. Insertion is the earliest early arrival at FF and the latest late
arrival at SS; skew is the spread of the arrivals midway between early
and late.

================  ======  ===============  ===============  =======  =======  =======  =======  ==========
Instance          Sinks   Insertion, FF    Insertion, SS    Skew SS  Skew FF  Hold SS  Hold FF  Hold shift
================  ======  ===============  ===============  =======  =======  =======  =======  ==========
bank[0].u_bank    1,813   281.9            554.2            20.6     15.9     39.3     11.7     14.8
bank[1].u_bank    1,813   273.7            556.1            20.6     15.9     39.3     13.6     14.8
bank[2].u_bank    1,813   269.8            563.0            20.6     15.9     39.3     13.6     14.8
bank[3].u_bank    1,813   264.1            568.1            20.6     15.9     39.3     13.6     14.8
bank[4].u_bank    1,813   278.2            549.4            20.6     15.9     39.3     13.6     14.8
bank[5].u_bank    1,813   271.4            552.6            20.6     15.9     39.3     13.6     14.8
bank[6].u_bank    1,813   266.8            559.4            20.6     15.9     39.3     13.6     14.8
bank[7].u_bank    1,813   262.4            565.8            20.7     15.9     39.3     13.6     14.8
spine             6,466   269.8            574.7            19.9     19.8     25.0     12.7     12.7
================  ======  ===============  ===============  =======  =======  =======  =======  ==========

The script judged the specification's limits as follows.

::

  clock_table: PASS insertion 574.7 ps, late at SS (limit 595)
  clock_table: PASS skew across the hierarchy 42.1 ps at func_slow (limit 100); bank means apart 16.5 ps, bank means -22.0 to -5.5 ps off the spine
  clock_table: PASS skew across the hierarchy 36.8 ps at func_fast (limit 100); bank means apart 21.0 ps, bank means -7.1 to +13.9 ps off the spine

The split of the plan holds between bank copies (16.5 and 21.0 ps against
40 ps) and inside a bank (20.7 ps against 40 ps). Between spine and bank
flops it misses at SS by 2 ps (22.0 ps against 20 ps): the routed trunk
reaches the far banks earlier than the clock tree stage foretold
(top_route_1).

4. Not checked
--------------

In shift mode sta passes no clock edge through a clock gate whose test
enable is held at 1, so the gated flops are not timed there. Only 485 of
a bank's 1,813 sinks and 4,563 of the spine's 6,466 have a shift clock in
these runs; sign-off times them all. The mean clock arrival that the port budgets count from spans the
bank flops here. Paths that touch the SRAMs rest on their typical-only
view and are estimates.
