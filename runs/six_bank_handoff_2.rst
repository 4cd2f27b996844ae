six_bank_handoff_2: the derivative's views of release 1.3, blocked by the slice's
=================================================================================

``make SIX_BANK=1 handoff handoff-bad`` in the development build after
make_signoff_2, with six_bank_signoff_3 and bank_signoff_11 as the
sign-off runs. Every view of ``pra_top_6bank`` was written and passed its
check: LEF against DEF (433 signal and 2 supply pins), GDS (264 cells),
the netlist with the banks as views and as netlists (32,997 and 136,677
leaf cells), and the Liberty views in func, shift and capture at SS, TT
and FF, within 1.31 ps of the design's own timing at every port group.

The target then stopped at the check that the derivative carries the
slice's bank files unchanged, because it compares them with the slice's
manifest, ``build/handoff/MANIFEST.tsv``, which handoff_10 did not write:

::

  bank files: FAIL, build/handoff/six_bank does not hold the bank files of build/handoff/MANIFEST.tsv

The derivative's manifest and ``handoff-bad`` were therefore not run. They
follow once the slice's hand-off passes.
