mutants_4: bank port monitor, bank mutant 104 caught
====================================================

1. Cause
--------

mutants_3 left one bank control mutant alive, number 104, which drops the
staging register from the write buffer's idle flag::

  104,control,survived,,"rtl/pra_bank_write_buffer.v:185: '|insert_valid' stuck at 0, in the logic of u_write_buffer.idle"

The testbench saw the banks only through the ports of ``pra_top``, where the
flag counts only after four high cycles in a row, and the interface
specification said no more of ``idle`` than that it is high when the write
buffer and both commit registers are empty. The bank's own pin therefore had no
rule with timing that a check could hold it to. The mutant's flag is in fact
wrong after every lone commit into an empty buffer, not only at a flush as
mutants_3 stated. It rises at edge c + 2 after a commit captured at edge c,
while the record sits in the staging register, and falls again at c + 3.

2. Fix
------

The interface specification, section 10.2, now gives every bank output at
every edge from the bank's registers in the cycle before it: the path of a
commit (commit input register after edge c, staging register after c + 1,
write buffer at c + 2), the buffer position that a new record takes, when each
SRAM's drain reads and writes, what a reset and a ``clear_start`` empty, and a
table of the outputs at edges with and without the reset. ``idle`` is high
exactly when the buffer and both registers are empty, and is fixed at every
edge from the first reset on. The same text gives ``almost_full``,
``clear_busy`` and the results. The old text left two points loose: the result
fields were said to read 0 whenever ``result_valid_L`` is 0, while at the first
edge of a reset they hold the result of the probe that the reset cuts off, and
the guarantee on probes during a clear did not say at which edge.

The testbench has a module ``pra_bank_port_monitor``, bound to ``pra_bank`` so
that it sits in every copy, in RTL and in both netlists, whose instance names
differ. It reads only the bank's pins, at the falling edge, follows the
copy's records and bucket contents from the commits and clears, and checks at
each edge the results, ``almost_full``, ``idle`` and ``clear_busy``, and the
spine's four guarantees on probes and commits. The monitor is appended to
``tb/pra_top_tb.sv`` after the bench module, and no test was changed.

The bad input is ``tests/cases/bank_monitor/idle_ignores_staged.patch``,
mutant 104's change as a patch. Applied to a copy of the RTL and built with the
bench in Verilator, it fails all twelve runs, the first with::

  BENCH FAIL cycle 996 (1061736): bank pra_top_tb.dut.bank[5].u_bank: idle is 1 at edge 996, expected 0: 0 records in the write buffer, lane 0's commit captured at edge 994 in the staging register

The mutant check's own run of 104 (``mutants/runs/104.log``) stops at the same
line. Further copies built the same way showed the other checks at work:
``almost_full`` set at 14 records instead of 15 fails races, workload,
commit_gaps and write_buffer, and mutant 92's change fails all twelve runs. A
monitor with its drain taking the highest position instead of the lowest fails
six runs, and one that expects zero result fields at every reset edge fails
resets and reset_cycles, so the position and reset rules are both exercised.

3. Result
---------

Both levels were run on commit 7ee1813 with ``signoff run
signoff/pra_bank.toml --only bench,mutants -j 4 --out
build/signoff/idle_bank`` and ``signoff run signoff/pra_top.toml --only bench
-j 4 --out build/signoff/idle_top``::

  pra_bank  PASS  bench     15 of 15 items passed
  pra_bank  PASS  mutants   all 30 of 30, control 20 of 20 (1 proved equivalent, 1 set aside)
  pra_top   PASS  bench     17 of 17 items passed

The mutant counts are given in the following table.

=========  ==============  =========================  =========================  =====
Level      Draw            Before (mutants_3)         After (7ee1813)            Bar
=========  ==============  =========================  =========================  =====
pra_bank   all (30)        30 (100 %)                 30 (100 %)                 85 %
pra_bank   control (20)    19 (95 %), 1 proved        20 (100 %), 1 proved       70 %
                           equal, 1 set aside         equal, 1 set aside
=========  ==============  =========================  =========================  =====

The mutant check names the directed run for mutant 104 and for 25 of the
other 49 caught bank mutants. A first
run on commit ffc7acb gave the same counts. The monitor was then made to keep
its record counts as it goes (commit 1a82a41), and both runs were repeated.

The twelve runs took 26.1 s of simulation together at the bank level and
24.9 s at the top (``rtl_simulation_s``), against a budget of 40 s. Measured
side by side on the same loaded machine, the bench took 24.1 s and 25.6 s
without the monitor and 24.8 s and 27.7 s with it. mutants_3 measured 18.8 s
and 20.4 s on a quieter machine.

4. Survivors
------------

No bank mutant survives. Mutant 94 was proved equivalent and 109 set aside, as
in mutants_3. The spine's four guarantees held in every run of both levels.

5. Not checked
--------------

Only bench and mutants were run at the bank level and bench at the top. The
top's mutants and planted faults, coverage and gate-level simulation were not
run by the sign-off command with the new bench. To see that the bound monitor
also builds and passes on a netlist, the final bank netlist of release 1.0, as
flattened by bank_signoff_5's gate-level check, was built by hand with the new
bench in the same way. The monitor sat in each netlist copy, and directed from
all-ones and random starts, write_buffer and resets passed. The other runs and
starts, and the top's netlists, were not run.

6. Monitor moved out of the bench
---------------------------------

The sign-off command's design check refuses a bench that reaches inside the
design. The ``bind pra_bank`` of the monitor does, and the design check of
the release 1.1 ECO's configuration failed on it (``fail bench/inside: 1
places where the bench reaches inside the design ... bind pra_bank``); the
top's configuration would fail the same way. The monitor was therefore moved
out of ``tb/pra_top_tb.sv``, which is release 1.0's again, into
``tests/bank_port_monitor.sv``. ``make bank-monitor`` runs every run of the
bench with it bound in, in the four-state simulator (twelve runs pass, 33 s),
and ``make bank-monitor-bad`` shows it failing on mutant 104's change at the
line above. The sign-off command's mutant check no longer sees the monitor,
so in its own count bank control mutant 104 survives again, as in
mutants_3, and the count above (20 of 20) holds only for the bench with the
monitor bound in. A bank-level bench that the command could run would close
this; it is not built.
