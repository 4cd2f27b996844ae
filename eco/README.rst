===========
Change lists
===========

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
