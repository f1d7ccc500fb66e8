# sfu post-route ECO (flow/scripts/eco.tcl)

# Setup and hold are repaired against the routed layout's own extraction. The flow-results check read the
# routed top about 20 ps better than the flow's final report, so setup keeps 10 ps in hand.
export ECO_SETUP_MARGIN = 10
export ECO_HOLD_MARGIN = 5

# Rounds of routing again the nets that stay over the slew limit
export ECO_REROUTE_ROUNDS = 4
