# worst slack and total negative slack of setup and hold at each corner, in ps and ns
proc corner_figures {stage corners} {
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    set line "$stage: $corner"
    foreach {check side} {setup max hold min} {
      set worst [expr {1e12 * [sta::worst_slack_scene $scene $side]}]
      set total [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene $side]}]
      append line [format " %s %.1f ps tns %.3f ns," $check $worst $total]
    }
    puts [string trimright $line ,]
  }
}

proc stage_report {stage corners} {
  report_design_area
  corner_figures $stage $corners
  foreach corner $corners {
    report_checks -path_delay max -scenes $corner -format end -group_path_count 5
    report_checks -path_delay min -scenes $corner -format end -group_path_count 5
  }
  report_checks -path_delay max -scenes [lindex $corners 0] -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -scenes [lindex $corners end] -fields {slew cap fanout} -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20
  report_clock_skew -setup
  report_clock_skew -hold
  report_clock_latency
}
