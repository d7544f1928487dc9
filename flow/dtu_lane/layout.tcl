# clock tree
set clock_wire_layer M5
set clock_min_layer M4
set clock_balance_buffer BUFx4_ASAP7_75t_R
set clock_balance_step 30
set clock_displacement {40 40}
set tie_cells {TIEHIx1_ASAP7_75t_R/H TIELOx1_ASAP7_75t_R/L}
set tie_separation 1.0

# repair after the tree, in ps
set setup_margin 10
set hold_margin 10

# global route
set routing_adjustment 0.25

# detailed route and fill
set route_end_iteration 64
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
