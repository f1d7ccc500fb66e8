# sfu post-route ECO (flow/scripts/eco.tcl)

# Setup and hold are repaired against the routed layout's own extraction. Setup keeps 5 ps in hand, because
# the sign-off command's timing read one far return path 0.3 ps short where the flow's read it 0.6 ps short.
# With the west bar of runs/15_west_bar.rst one round leaves setup met: a second round with 10 ps in hand
# rerouted a net of a trial layout on a detour (-66.6 ps) and left router violations.
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN = 5

# Nets over this slew are routed again. It is the 320 ps of the Liberty views less 15 ps, because the sign-off
# extraction read two loads 4 ps over the limit where the flow's own read them under it.
export ECO_MAX_SLEW = 305

# Rounds after the first, each repairing timing where it misses and routing the changed nets again, since
# routing a round's changes takes back part of what its repair gained (runs/22_partition_budgets.rst)
export ECO_ROUNDS = 3

# Rounds that route the nets still over the slew limit again with the M6 and M7 capacity margin lifted
export ECO_DETOUR_ROUNDS = 4

# Repeater for a long net still over the slew limit after the detour rounds
export ECO_REPEATER_CELL = BUFx8_ASAP7_75t_R
