# Repair on the routed database, then every signal and clock net routed again from its global route: an incremental
# detailed route stopped on scan pins without access points (DRT-1231) in each of four runs (runs/eco_stage.rst).
set eco_repair 1
set eco_full_route 1

# repair on the routed database, in percent and ps
set eco_slew_margin 10
set eco_setup_margin 10
set eco_hold_margin 10

# neighbours whose nets are routed again, in um, and runs of the router
set eco_neighbour_reach 1.0
set eco_route_attempts 4
