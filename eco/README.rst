============
Change lists
============

The ECO stage of each level (``make eco-bank``, ``make eco-top``) reads the
routed and extracted layout, times the functional and shift modes at SS and
FF, repairs any setup, hold, slew, capacitance or fanout violation that is
left, and routes the changed nets again incrementally. A later metal-only or
functional ECO is given to the same stage as a change list in this folder,
``eco/pra_bank.changes`` or ``eco/pra_top.changes``. Neither list exists at
present, so the stage repairs only what its timing shows.

A list holds one change per line, and ``#`` starts a comment. The following
table gives the three kinds of change.

==========================================  ======================================================
Line                                        Change
==========================================  ======================================================
``resize INST MASTER``                      the cell is swapped for another master of equal footprint class
``buffer NET MASTER [LOAD_PIN ...]``        a buffer is inserted on the net, ahead of the listed load pins or of every load
``reroute NET``                             the net's wires are removed and routed again
==========================================  ======================================================

A line that is none of these stops the stage (``make eco-bad`` shows it
with ``tests/cases/eco/bad.changes``). The stage keeps every cell that was
placed before it where it stands, so only new and resized cells are
legalized, and the nets on their pins are routed again with the nets that
the list names. Its figures before and after are written to
``reports/9_eco.figures.rpt`` (the layout's own mode) and
``reports/9_eco.modes.rpt`` (each sign-off mode) in the level's build
folder.

Functional ECOs
===============

A functional change after a release is a folder here, with the patches of
the RTL and testbench that make applies to copies in the build folder. The
released RTL, testbench, scripts and layouts stay as they are, so ``make
signoff`` still rebuilds the release. Release 1.1 has one such change.

===================================  ==============================================================
File                                 Content
===================================  ==============================================================
``counter_clear/rtl.patch``          ``pra_config.v``: a ring write clears an event counter
``counter_clear/tb.patch``           the counter clear steps, run at the end of the ring run
``counter_clear/registers.txt``      the registers whose next state the RTL patch changes
``counter_clear/pra_top.changes``    a change list applied in the same stage, if there is one
===================================  ==============================================================

``make counter-clear-eco`` patches the copies, synthesizes the patched top
and takes from that netlist the fan-in cones of the registers listed in
``registers.txt`` (``scripts/eco_cones.py``). The list holds every register
assigned in an always block that the RTL patch changes; the sign-off
command's equivalence check of the ECO'd layout against that synthesis
shows that nothing else changed. The stage opens the released top's
``9_eco`` layout with its parasitics, copies the cones in with every
released cell locked, sweeps the cells of the old cones that drive nothing
any more, applies the change list, routes the touched nets incrementally,
fills and extracts. It repairs only what the extracted layout misses, and
writes ``10_eco`` in ``build/counter_clear/pra_top``. The cells that it
removed are listed for the sign-off command's frozen check in
``signoff/pra_top_counter_clear.removed.toml``, which the stage writes again
and the sign-off run compares with the committed file.
