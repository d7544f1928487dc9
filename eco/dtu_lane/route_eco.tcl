# repair on the routed database, which the ECO revision needs for its tighter hold and transition limits
set eco_repair 1

# Drivers of nets over the transition limit less the margin first take their SLVT twin, which moves no wire. On the
# base lane at the ECO's 110 ps this took the pins over from 669 to 230 at SS (116 drivers); the rest are nets of
# drivers that are already SLVT, for repair_design.
set eco_slew_swap 1

# repair on the routed database, in percent and ps
# New and split nets carry no extraction until they are routed, so transition repair aims 10% under the limit.
set eco_slew_margin 10
set eco_setup_margin 10
set eco_hold_margin 10

# every signal net routed again from its global route after the repair, since an incremental route of the lane
# stopped on DRT-1231 in each run (runs/eco_stage.rst); the clock nets keep their wires
set eco_full_route 1

# new and resized cells legalized off the clock nets' M2 wires and V1 and V2 vias (flow/lib/eco.tcl)
set eco_clock_keepout 1

# neighbours whose nets are routed again, in um, and runs of the router
set eco_neighbour_reach 1.0
set eco_route_attempts 4

# A second round runs on the first round's routes and their extraction (make runs it for the lane). One round with a
# 10% margin took the pins over 110 ps at SS from 666 to 36: the full route after it gave some nets up to 60% more
# transition than their estimates. The second round therefore aims 20% under the limit, so that a net goes over
# only where its route adds a quarter.
#
# The first round's routes are routed again by the second, so only the second round routes signal nets again where
# the rule check finds them against a clock wire (flow/lib/held_route.tcl).
set eco_round_settings {1 {eco_held_cleanup_rounds 0} 2 {eco_slew_margin 20}}

# The router's rounds with the clock nets held. With the rule segments widened on every side, one round stood at 3
# violations from its fifth router round to its 21st (runs/eco_revision.rst); the base lane routed clean in eight.
set eco_held_end_iteration 16
