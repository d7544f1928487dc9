source flow/lib/common.tcl
source flow/lib/report.tcl
source flow/$design/layout.tcl
source flow/$design/trim.tcl
set corners {slow fast}
set swaps_file $out/trim_swaps.txt

# The second session puts the first one's swaps into the routed database. Each cell keeps its footprint and pins,
# so no wire moves.
if {[info exists ::env(TRIM_APPLY)]} {
  read_db $out/eco.odb
  set block [ord::get_db_block]
  set channel [open $swaps_file]
  set swaps [split [string trim [read $channel]] "\n"]
  close $channel
  foreach swap $swaps {
    if {$swap eq ""} {
      continue
    }
    lassign $swap name master
    set inst [$block findInst $name]
    set new_master [[ord::get_db] findMaster $master]
    if {$inst eq "NULL" || $new_master eq "NULL"} {
      error "trim: no instance $name or master $master"
    }
    $inst swapMaster $new_master
  }
  puts "trim: [llength [lsearch -all -not $swaps {}]] cells swapped to a faster threshold"
  save_stage trim
  exit
}

# Setup paths that the extraction of the final wires leaves short take faster cells of the same footprint. The
# extraction drops the router's patches from the database it reads, so this session saves nothing.
open_stage eco $corners
set block [ord::get_db_block]
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/trim.spef
set ::clock_tree_built 1
read_mode func
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
foreach corner $corners {
  read_spef -corner $corner $out/trim.spef
}
corner_figures "trim before" $corners
set hold_before [expr {1e12 * [sta::worst_slack_scene [sta::find_scene fast] min]}]

set swaps [dict create]
set guarded_setup [dict create]
for {set round 1} {$round <= $trim_rounds} {incr round} {
  set paths [find_timing_paths -path_delay max -scenes slow -slack_max $trim_setup_margin -group_path_count 200 \
    -endpoint_path_count 1]
  set count 0
  # The cells are named first: a slack query frees the paths that find_timing_paths returned (a crash in
  # PathExpanded on the top when the hold guard read a pin's slack between two paths).
  set path_cells {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell ne ""} {
        lappend path_cells [list $cell [get_full_name $cell]]
      }
    }
  }
  foreach entry $path_cells {
    lassign $entry cell name
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base flavour]} {
      continue
    }
    set faster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
    if {$faster eq "NULL" || [dict exists $swaps $name]} {
      continue
    }
    # A level that sets trim_setup_hold_guard swaps no cell whose output has less hold slack than that, in ps.
    if {[info exists trim_setup_hold_guard]} {
      set output [get_pins -quiet -of_objects $cell -filter "direction == output"]
      if {$output eq "" || [get_property [lindex $output 0] slack_min] < $trim_setup_hold_guard} {
        dict set guarded_setup $name 1
        continue
      }
    }
    $inst swapMaster $faster
    dict set swaps $name [$faster getName]
    incr count
  }
  puts "trim: round $round, [llength $paths] paths under $trim_setup_margin ps, $count cells swapped"
  if {$count == 0} {
    break
  }
}
if {[info exists trim_setup_hold_guard]} {
  puts "trim: [dict size $guarded_setup] cells of setup paths kept for hold"
}
corner_figures "trim after" $corners

# A level that sets trim_slew_margin also gives the driver of each net over the transition limit, less that margin
# in percent, its SLVT twin, where the driver's output keeps trim_slew_hold_guard ps of hold slack. Registers and
# the clock tree keep their cells.
if {[info exists trim_slew_margin]} {
  set channel [open constraints/${design}_func.sdc]
  set sdc [read $channel]
  close $channel
  if {![regexp {set_max_transition\s+([0-9.]+)\s+\[current_design\]} $sdc -> limit]} {
    error "trim: no transition limit on the design in constraints/${design}_func.sdc"
  }
  set target [expr {$limit * (1.0 - $trim_slew_margin / 100.0)}]
  set_max_transition $target [current_design]
  for {set round 1} {$round <= $trim_rounds} {incr round} {
    set report $out/trim_slew_$round.txt
    report_check_types -max_slew -violators -max_count 100000 > $report
    set channel [open $report]
    set lines [split [read $channel] "\n"]
    close $channel
    set over 0
    set count 0
    set guarded 0
    set drivers [dict create]
    foreach line $lines {
      if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $line -> name]} {
        continue
      }
      incr over
      # the report prints names as they are, and brackets in a pattern would select characters
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
      if {$pin eq ""} {
        continue
      }
      set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
      if {$driver ne ""} {
        dict set drivers [get_full_name $driver] $driver
      }
    }
    dict for {name driver} $drivers {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      set net [[$inst findITerm [get_property $driver lib_pin_name]] getNet]
      set master [[$inst getMaster] getName]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [[$inst getMaster] isSequential] ||
          ![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base flavour] || [dict exists $swaps [$inst getName]]} {
        continue
      }
      set faster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
      if {$faster eq "NULL"} {
        continue
      }
      if {[get_property $driver slack_min] < $trim_slew_hold_guard} {
        incr guarded
        continue
      }
      $inst swapMaster $faster
      dict set swaps [$inst getName] [$faster getName]
      incr count
    }
    puts [format "trim: slew round %d, %d pins over %.1f ps, %d drivers, %d swapped, %d kept for hold" $round $over \
      $target [dict size $drivers] $count $guarded]
    if {$count == 0} {
      break
    }
  }
  set_max_transition $limit [current_design]
  corner_figures "trim after slew swaps" $corners
  report_check_types -max_slew -violators -max_count 20
}

# faster cells shorten hold paths too
set hold [expr {1e12 * [sta::worst_slack_scene [sta::find_scene fast] min]}]
if {$hold < $trim_hold_floor && $hold < $hold_before} {
  error [format "trim: hold at the fast corner %.1f ps after the swaps, under %.1f ps" $hold $trim_hold_floor]
}
set channel [open $swaps_file w]
dict for {name master} $swaps {
  puts $channel [list $name $master]
}
close $channel
puts "trim: [dict size $swaps] cells to swap"
exec env TRIM_APPLY=1 openroad -exit -no_init -threads [ord::thread_count] flow/lib/trim.tcl >@ stdout 2>@ stderr
