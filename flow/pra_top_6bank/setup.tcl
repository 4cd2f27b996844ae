# ----------------------------------------------------------------------------
# setup.tcl  pra_top_6bank outline and flow settings
# ----------------------------------------------------------------------------
# The eight-bank strip's settings, with three banks a side and an outline
# of its own.
source flow/pra_top/setup.tcl

# ---- outline ------------------------------------------------------------------
# The height stays that of the strip. The width is the two rows of three
# banks with their channels and end margins, and a spine that holds the
# spine's own cells at the placement density; the 6:1 aspect is the
# eight-bank slice's and is not kept.
set banks_per_side   3
set spine_width      60.0

set rows_width   [expr {2 * $end_margin + 2 * $banks_per_side * $bank_width \
                        + 2 * ($banks_per_side - 1) * $channel}]
set strip_width  [expr {$rows_width + $spine_width}]
set die_width    [expr {2 * $core_margin + $site_width \
                        * ceil(($strip_width - 2 * $core_margin) / $site_width - 1e-6)}]
