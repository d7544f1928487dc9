set platform_dir $::env(FLOW_HOME)/platforms/asap7
set liberty_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R

# corner names as the cell libraries end
set corner_process {slow SS typical TT fast FF}

# flavour tag in library file names and in cell names
set flavour_file {R RVT L LVT SL SLVT}

proc cell_lefs {flavours} {
  set lefs {}
  foreach flavour $flavours {
    lappend lefs $::lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  return $lefs
}

proc cell_libraries {corner flavours} {
  set process [dict get $::corner_process $corner]
  set libraries {}
  foreach flavour $flavours {
    set tag [dict get $::flavour_file $flavour]
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
      lappend libraries $::liberty_dir/asap7sc7p5t_${group}_${tag}_${process}_nldm_$release
    }
  }
  return $libraries
}

proc macro_lefs {masters} {
  set lefs {}
  foreach master $masters {
    lappend lefs $::lef_dir/$master.lef
  }
  return $lefs
}

# the memories ship one typical view, used at every corner
proc macro_libraries {masters} {
  set libraries {}
  foreach master $masters {
    lappend libraries $::liberty_dir/$master.lib
  }
  return $libraries
}

# small cells stay out for pin access, as in the platform's own flow, and so do scan flops, clock gates and
# registers without a scan twin, which only synthesis and the scan swap place
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASR* DHL* DLL*}
