# Lane partition constraints, B stepping

# Read the A-stepping constraints
source constraints/ratematch_lane.sdc

# Core clock
# Raise the hold uncertainty to 10 ps for B stepping, after fast-silicon correlation on a neighbouring design
set_clock_uncertainty -hold 10 [get_clocks clk]

# Slew limits
set_max_transition 90 [current_design]
