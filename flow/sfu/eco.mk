# sfu post-route ECO (flow/scripts/eco.tcl)

# Setup and hold are repaired against the routed layout's own extraction. The flow-results check read the
# routed top about 20 ps better than the flow's final report, so setup keeps 10 ps in hand.
export ECO_SETUP_MARGIN = 10
export ECO_HOLD_MARGIN = 5

# Nets over this slew are routed again. It is the 320 ps of the Liberty views less 15 ps, because the sign-off
# extraction read two loads 4 ps over the limit where the flow's own read them under it.
export ECO_MAX_SLEW = 305

# Rounds after the first, each repairing timing where it misses and routing the changed nets again
export ECO_ROUNDS = 4

# Rounds that route the nets still over the slew limit again with the M6 and M7 capacity margin lifted
export ECO_DETOUR_ROUNDS = 4
