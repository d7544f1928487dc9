# repair on the routed database, which the ECO revision needs for its tighter hold and transition limits
set eco_repair 1

# drivers of nets over the transition limit less the margin first take their SLVT twin, which moves no wire
set eco_slew_swap 1

# repair on the routed database, in percent and ps
# New and split nets carry no extraction until they are routed, so transition repair aims 15% under the limit.
set eco_slew_margin 15
set eco_setup_margin 10
set eco_hold_margin 10

# every signal net routed again from its global route after the repair, since an incremental route of the lane
# stopped on DRT-1231 in each run; the clock nets keep their wires
set eco_full_route 1

# new and resized cells legalized off the clock nets' M2 wires and V1 and V2 vias (flow/lib/eco.tcl)
set eco_clock_keepout 1

# neighbours whose nets are routed again, in um, and runs of the router
set eco_neighbour_reach 1.0
set eco_route_attempts 4
