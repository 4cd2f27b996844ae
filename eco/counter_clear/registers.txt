# ----------------------------------------------------------------------------
# registers.txt  Registers whose next state the patch changes
# ----------------------------------------------------------------------------
# Every register assigned in an always block that rtl.patch changes. Their
# fan-in cones are taken from the synthesis of the patched RTL.
u_config.grants[*
u_config.refusals[*
u_config.releases[*
u_config.releases_not_found[*
u_config.holds[*
u_config.rejects[*
u_config.ring_status[*
