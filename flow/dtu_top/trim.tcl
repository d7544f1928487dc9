# setup paths that the final wires leave short take faster cells, in ps
set trim_setup_margin 5
set trim_rounds 4

# the fast corner's hold after the swaps, kept above the margin that flat timing takes from a block
set trim_hold_floor 6
