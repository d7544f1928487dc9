# clock tree
# SLVT buffers as in the lane, so that the top's tree and the lanes' trees track each other across corners. The
# builder balances the lanes' clock pins against their insertion delay from the lane's timing view.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_root_buffer BUFx12_ASAP7_75t_SL
set clock_wire_layer M5
set clock_min_layer M4
set clock_balance_buffer BUFx4_ASAP7_75t_SL
set clock_balance_step 25
# The shared step raises a gate one buffer at a time and never a tap's ungated registers, so the top leaves it out
# and raises its early groups in one pass after the tree.
set clock_balance_limit 0
set clock_raise_rounds 3
# late gated branches move up the tree beyond this, in ps after the median (flow/lib/clock_balance.tcl)
set clock_lower_limit 20
# the registers of each net below a gate are raised as a group too (flow/lib/clock_balance.tcl)
set clock_raise_gated_nets 1
# clock gates are sized up until their output slew at SS is at most this, in ps (flow/dtu_top/block_clock.tcl)
set clock_gate_slew 40
set clock_tree_options {}
set memory_masters {fakeram_256x128 fakeram7_64x256}
set memory_clock_buffer BUFx12f_ASAP7_75t_SL
set memory_clock_pins {clk rclk wclk}
set clock_feed_step 60
# memory chains: first guess of their delay at the slow corner, rounds and tolerance against the registers' median
set clock_feed_offset 60
set clock_feed_slope 0.6
set clock_feed_rounds 3
set clock_feed_tolerance 15
set clock_feed_reach 150
set clock_gate_reach 20
set clock_gate_repeater BUFx4_ASAP7_75t_SL
# leaf buffers that the builder moved off a lane, 120 um from their registers
set clock_leaf_reach 30
set clock_displacement {40 40}
set clock_before_tree {flow/dtu_top/blocks_off.tcl flow/dtu_top/clock_trunk.tcl}
set clock_after_tree flow/dtu_top/block_clock.tcl
set block_clock_pin clk
set clock_delay_buffer BUFx4_ASAP7_75t_SL
set clock_delay_limit 40
set tie_cells {TIEHIx1_ASAP7_75t_R/H TIELOx1_ASAP7_75t_R/L}
set tie_separation 1.0

# repair after the tree, in ps
set setup_margin 10
set hold_margin 10

# Hold repair may use the library's hold buffers (HB1xp67 to HB4xp67, RVT), which the platform's dont-use list bars
# with the other xp cells; the rest of the repair may not. With BUFx2 alone, hold repair put five or six buffers on
# each of the 580 west input ports, whose registers are clocked up to about 45 ps after the ports' reference at FF,
# and the hold cells filled the west column beside the ports to 75 to 96% of its area, where the global route
# overflowed (runs/top_route.rst).
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# worst hold slack in seconds over the corners of the session
proc hold_worst {} {
  set worst 1.0
  foreach scene [sta::scenes] {
    set worst [expr {min($worst, [sta::worst_slack_scene $scene min])}]
  }
  return $worst
}
if {[info commands repair_timing_without_hold_cells] eq ""} {
  rename repair_timing repair_timing_without_hold_cells
  proc repair_timing {args} {
    set hold [expr {"-hold" in $args}]
    if {$hold} {
      unset_dont_use $::hold_cells
    }
    set failed [catch {uplevel 1 [list repair_timing_without_hold_cells {*}$args]} message options]
    # The hold repair keeps the setup margin on every path through a buffer's driver. A scan hop whose driver also
    # feeds a setup path that the setup repair left at the margin (u_transform.p1_origin_amount[0][0] to
    # u_dispatcher.xform_ray[34]/SI, -4.6 ps at FF on commit 66f01e2's scripts) therefore gets no buffer
    # (RSZ-0064). Where a hold miss below zero remains, a second pass may spend the setup margin; on that hop it
    # added one buffer on the SI branch only (+40.3 ps), and each stage reads setup again after its repair.
    set i [lsearch -exact $args -setup_margin]
    if {!$failed && $hold && $i >= 0 && [hold_worst] < 0} {
      set relaxed [lreplace $args [expr {$i + 1}] [expr {$i + 1}] 0]
      puts "repair_timing: hold misses remain ([format %.1f [expr {1e12 * [hold_worst]}]] ps), second pass with -setup_margin 0"
      set failed [catch {uplevel 1 [list repair_timing_without_hold_cells {*}$relaxed]} message options]
    }
    if {$hold} {
      set_dont_use $::hold_cells
    }
    return -options $options $message
  }
}

# global route
# Repair puts buffers on memory pins in channels without rows, 20 to 30 um from the nearest row.
set routing_adjustment 0.25
set repair_displacement {40 40}
# Slew grew by up to 39% from global-route wires to routed ones on the lane (208 ps against 150), so repair
# aims 25% under the limit.
set repair_slew_margin 25
# The top's repair on global-route parasitics had not finished its first design round after 40 minutes, and the
# skew that the routes add to some clock nets crossing a lane (runs/top_clock.rst) is beyond repair by buffers. The
# top is routed without repair_design on global routes. Its timing is repaired there: on the routed top of
# 2026-12-24 the global-route parasitics gave setup -158.4 ps and hold -43.6 ps (SS) and -37.8 ps (FF), and the
# extracted routes -158.7, -34.6 and -38.1 ps, so these parasitics show the routed misses that the tree stage's
# estimates (-5.3, +19.7 and +8.3 ps) hid.
set grt_repair timing
# One round took setup from -113.6 to -64.6 ps and hold from -72.3 to -1.3 ps (SS) on its own estimates, but
# legalising its buffers (up to 33 um) and routing them again left hold at -9.8 ps (SS) and -24.0 ps (FF). On the
# signed-off lane's views two rounds with every cell free to move left setup at -274.4 ps (runs/top_route.rst); the
# stage now holds unchanged cells in place and stops once setup and hold meet.
set grt_timing_rounds 3
# The router's 50 rounds of overflow removal took 45 minutes on the tree by regions and left setup at -2,965 ps on
# its routes; 10 rounds took 3 minutes and left 44 overflows, over lane 0 and at the west ports, for the detailed
# router (runs/top_clock.rst).
set grt_congestion_iterations 10

# detailed route and fill
# Fill follows the implant of its neighbours, so each flavour needs its own.
# On a separate build the top's router came from 30,712 violations to 101 in eight rounds, 85 minutes at 14 threads,
# and each later round took 2 to 3 minutes; a count that stalls runs to the last round. On the routed top of
# 2026-12-24 the count was 95 after round 10 and 52 after round 13, and rounds 14 to 24 (7 to 8 minutes each, on one
# thread for most of it) left it at 52: shorts on M6 inside lanes 0 and 2 beside the middle channel. The top stops
# at 16.
set route_end_iteration 16
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL
  FILLERxp5_ASAP7_75t_SL}
