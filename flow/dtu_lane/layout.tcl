# clock tree
# SLVT buffers in place of the placement settings' RVT list. The lane's insertion delay comes off the clk_en budget at
# the root gate, and with RVT it was 600 ps at the slow corner, which left that path 54 ps short.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_root_buffer BUFx12_ASAP7_75t_SL
set clock_wire_layer M5
set clock_min_layer M4
set clock_balance_buffer BUFx4_ASAP7_75t_SL
set clock_balance_step 25
set clock_balance_limit 12
# After the shared step, late gated branches move up the tree beyond clock_lower_limit (ps after the median) and
# early groups, the registers of each net below a gate among them, are raised (flow/lib/clock_balance.tcl). On the
# lane of commit 0a2807d the shared step alone left the tag pipe's stages 6 to 9 and the FIFO's entries 28 to 48 ps
# after the median at the tree stage and the routed lane's spread at 63.0 ps at SS (runs/lane_study.rst).
set clock_balance_script flow/lib/clock_balance.tcl
set clock_lower_limit 20
set clock_raise_gated_nets 1
set clock_raise_rounds 3
set clock_bypass_delay 1
set clock_tree_options {}
set memory_masters $macro_masters
set memory_clock_buffer BUFx12f_ASAP7_75t_SL
set memory_clock_pins {clk rclk wclk}
set clock_feed_step 60
# memory chains: first guess of their delay at the slow corner, rounds and tolerance against the registers' median
set clock_feed_offset 60
set clock_feed_slope 0.6
set clock_feed_rounds 3
set clock_feed_tolerance 15
set clock_feed_reach 200
set clock_displacement {40 40}
set tie_cells {TIEHIx1_ASAP7_75t_R/H TIELOx1_ASAP7_75t_R/L}
set tie_separation 1.0

# repair after the tree, in ps
# Hold at the fast corner lost up to 13 ps from global-route estimates to extracted wires at memory pins (8 ps at
# flops), so repair aims 20 ps over the limit to leave 6 ps after routing.
set setup_margin 10
set hold_margin 20

# global route
# Repair puts buffers on memory pins in channels without rows, 20 to 30 um from the nearest row.
set routing_adjustment 0.25
set repair_displacement {40 40}
# Slew grew by up to 39% from global-route wires to routed ones on the lane (208 ps against 150), so repair
# aims 25% under the limit.
set repair_slew_margin 25
set grt_repair_rounds 3

# detailed route and fill
# Fill follows the implant of its neighbours, so each flavour needs its own.
set route_end_iteration 64
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL
  FILLERxp5_ASAP7_75t_SL}
