source tests/scan/write_netlist.tcl
source flow/lib/platform.tcl

# cells and memories at the typical corner, the lane from its abstract
source $platform_dir/liberty_suppressions.tcl
foreach library [concat [cell_libraries typical {R L SL}] [macro_libraries {fakeram_256x128 fakeram7_64x256}] $::env(LANE_LIBERTY)] {
  read_liberty $library
}

# Parasitics are estimated from placement before the top is extracted, and written as SPEF with the netlist
# beside them, so that sta can read them in the flat link with the lanes' extracted SPEF.
source $platform_dir/setRC.tcl
estimate_parasitics -placement -spef_file $::env(SPEF)
if {![file exists $::env(SPEF)] || [file size $::env(SPEF)] == 0} {
  puts "top parasitics: FAIL, no SPEF written from $::env(ODB)"
  exit 1
}
puts "top parasitics: PASS, estimated from the placement of $::env(ODB) into $::env(SPEF)"
