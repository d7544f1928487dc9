# the lane's clock tree, grown from the root gate at the clock pin through every unit gate
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -buf_list $clock_buffers -root_buf $clock_root_buffer
set_propagated_clock [all_clocks]
