set design $::env(DESIGN)
set out build/$design
source flow/lib/platform.tcl
source flow/$design/setup.tcl

# hardened blocks come from their own build, every other macro from the platform
proc macro_view {master kind corner} {
  if {[dict exists $::block_views $master]} {
    set folder [dict get $::block_views $master]
    if {$kind eq "lef"} {
      return $folder/$master.lef
    }
    return $folder/${master}_$corner.lib
  }
  if {$kind eq "lef"} {
    return $::lef_dir/$master.lef
  }
  return $::liberty_dir/$master.lib
}

proc read_physical {} {
  read_lef $::tech_lef
  foreach lef [cell_lefs $::cell_flavours] {
    read_lef $lef
  }
  foreach master $::macro_masters {
    read_lef [macro_view $master lef ""]
  }
}

proc read_timing {corners} {
  source $::platform_dir/liberty_suppressions.tcl
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach library [cell_libraries $corner $::cell_flavours] {
      read_liberty {*}$corner_option $library
    }
    foreach master $::macro_masters {
      read_liberty {*}$corner_option [macro_view $master lib $corner]
    }
  }
}

# the database carries the technology and the cell views, so only Liberty is read beside it
proc open_stage {stage corners} {
  read_db $::out/$stage.odb
  read_timing $corners
  set_dont_use $::dont_use_cells
  source $::platform_dir/setRC.tcl
}

proc save_stage {stage} {
  write_db $::out/$stage.odb.part
  file rename -force $::out/$stage.odb.part $::out/$stage.odb
}

proc read_mode {mode} {
  source constraints/${::design}_$mode.sdc
  if {$mode eq "shift"} {
    hold_scan_enable_at_flops
  }
}

# OpenSTA passes no edge through an ICG whose SE is held at 1, which leaves every register behind a gate untimed in
# shift. The flow holds scan_en at the scan flops alone and leaves the gates' SE free, which passes the clock as SE=1 does.
proc hold_scan_enable_at_flops {} {
  unset_case_analysis [get_ports scan_en]
  set enables [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*"] -filter "name == SE"]
  if {[llength $enables] > 0} {
    set_case_analysis 1 $enables
  }
}

# instances of one master in name order, so that bank 0 comes first
proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set sorted {}
  foreach pair [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $pair 1]
  }
  return $sorted
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}
source flow/lib/macros.tcl
