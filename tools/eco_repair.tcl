# Repair setting of the place-and-route tool for the post-route ECO

# Value 1% of the period at 20% of area. By default laypnr's repair stops where a step costs more area than
# it gains (RSZ-9933), and cell area counts for little at the top, whose die is set by the groups.
set_opt_config -area_per_period 20
puts "eco: repair values 1% of the period at 20% of area"
