# Repair on the routed database, then every signal and clock net routed again from its global route: an incremental
# detailed route stopped on scan pins without access points (DRT-1231) in each of four runs (runs/eco_stage.rst).
# The route again took 8,970 s at four threads. The lane's misses are now repaired at global route (memory chains
# within the step, hold margin 20 ps, repair rounds after legalisation), so its ECO stage is off.
set eco_repair 0
set eco_full_route 1

# repair on the routed database, in percent and ps
set eco_slew_margin 10
set eco_setup_margin 10
set eco_hold_margin 10

# neighbours whose nets are routed again, in um, and runs of the router
set eco_neighbour_reach 1.0
set eco_route_attempts 4
