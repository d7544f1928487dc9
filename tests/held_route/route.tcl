# the held route as the ECO runs it, the case's short between a signal net and a held net, then the cleanup
source flow/lib/held_route.tcl
set work $::env(WORK)
set settings [dict create widen_above M2 end_iteration 64 cleanup_end_iteration 8 attempts 3 reach_spacings 2 \
  signal_layers M2-M7 clock_layers M2-M7 threads [ord::thread_count]]
held_route_session route $work/held.odb $work/routed.odb $settings
exec env CASE_IN=$work/routed.odb CASE_OUT=$work/injected.odb openroad -exit -no_init tests/cases/held_route_short.tcl \
  > $work/case.log 2>@ stderr
puts [exec grep "^held route case:" $work/case.log]
set left [held_route_cleanup $work/injected.odb $work/final.odb $work/route 2 $settings]
puts "held route: [lindex $left 0] markers between clock and signal nets left, [lindex $left 1] on the check's tile edges"
exec env CASE_IN=$work/final.odb openroad -exit -no_init tests/held_route/def.tcl > $work/def.log 2>@ stderr
