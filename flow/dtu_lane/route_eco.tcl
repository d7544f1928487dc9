# The detailed router stopped three times in the lane's ECO, 14 to 35 minutes into each run, on scan pins of flops
# that the repair had not touched (DRT-1231), so the lane goes to the final stage as routed (runs/eco_stage.rst).
set eco_repair 0

# repair on the routed database, in percent and ps
set eco_slew_margin 10
set eco_setup_margin 10
set eco_hold_margin 10

# neighbours whose nets are routed again, in um, and runs of the router
set eco_neighbour_reach 1.0
set eco_route_attempts 4
