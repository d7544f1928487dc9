# The ECO lane's trim stage, in place of flow/dtu_lane/trim.tcl in the ECO's run folder. The first settings are the
# base lane's.

# setup paths that the final wires leave short take faster cells, in ps
set trim_setup_margin 5
set trim_rounds 4

# the fast corner's hold after the swaps, kept above the margin that flat timing takes from a block
set trim_hold_floor 6

# Drivers of nets over the ECO's transition limit less this margin, in percent, take their SLVT twin, which keeps
# its footprint and pins, so that no wire moves, where their output keeps the guard of hold slack, in ps. The ECO's
# last full route of the signal nets gave five nets of wire buffers (BUFx2 and BUFx3, LVT) longer wires than its
# repair had assumed, and 20 pins went over 110 ps at SS (worst 157.6 ps); their SLVT twins took the pins over to 6
# on sign-off's extraction of that build (runs/eco_revision.rst).
set trim_slew_margin 5
set trim_slew_hold_guard 15
