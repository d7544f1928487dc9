# every pin on the south edge: the dispatch link west, candidates and status east, clock and test between
set die_width [microns [[[ord::get_db_block] getDieArea] dx]]
set link_end [expr {0.55 * $die_width}]
set control_end [expr {0.65 * $die_width}]
set_io_pin_constraint -pin_names {disp_valid disp_kind* disp_data*} -region bottom:0-$link_end
set_io_pin_constraint -pin_names {clk rst_n clk_en scan_en scan_in* scan_out*} -region bottom:$link_end-$control_end
set_io_pin_constraint -pin_names {cand_valid cand_data* cand_credit stat_*} -region bottom:$control_end-$die_width
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
