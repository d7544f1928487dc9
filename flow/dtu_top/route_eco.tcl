# off as in the lane, whose routed ECO stopped on scan pins without access points (DRT-1231)
set eco_repair 0

# repair on the routed database, in percent and ps
set eco_slew_margin 10
set eco_setup_margin 10
set eco_hold_margin 10

# neighbours whose nets are routed again, in um, and runs of the router
set eco_neighbour_reach 1.0
set eco_route_attempts 4
