# setup paths that the final wires leave short take faster cells, in ps
set trim_setup_margin 5
set trim_rounds 4

# the fast corner's hold after the swaps, kept above the margin that flat timing takes from a block
set trim_hold_floor 6
# On the top routed on the signed-off lane, with hold +0.3 ps at FF on its extraction, the setup swaps took hold to
# -5.2 ps at FF and the stage stopped on the floor above; cells whose output has less hold slack keep their threshold.
set trim_setup_hold_guard 15

# Drivers of nets over the transition limit less this margin, in percent, take their SLVT twin where their output
# keeps the guard of hold slack, in ps. The routed top had 2,020 pins over 150 ps at SS on the previous lane's build
# (runs/top_route.rst), most of them nets that global routing sent round a lane or on M2 and M3.
set trim_slew_margin 3
set trim_slew_hold_guard 15
