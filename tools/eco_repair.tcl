# Repair settings of the place-and-route tool for the post-route ECO (sourced by flow/scripts/eco.tcl through
# ECO_REPAIR_HOOK). Its setup repair prices area against period and stops where further steps cost more
# area than they gain: on the top built on the groups with the derived budgets it stopped 5.4 ps short in
# the first round and 45.4 ps short in the second, with 8,369 um2 of room free. Cell area counts for
# little at the top, whose die is set by the groups, so the repair is told to value period more.
set_opt_config -area_per_period 20
puts "eco: repair values 1% of the period at 20% of area"
