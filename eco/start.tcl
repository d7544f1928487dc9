source flow/lib/common.tcl
source eco/$design/route_eco.tcl
set base $out
set out build/eco/$design
file mkdir $out
foreach file [list $base/final.odb $base/final_slow.spef] {
  if {![file exists $file]} {
    error "eco start: $file is missing"
  }
}
read_db $base/final.odb
set block [ord::get_db_block]

# fill goes back in after the ECO's routing
remove_fillers

# The clock tree must stay as it is, so repair may not buffer its nets. Its cells are not held: repair fails
# (RSZ-3006) where it would buffer a data net before a held cell's input, such as a clock gate's enable.
set clock_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch 1
    incr clock_nets
  }
}
puts "eco start: $clock_nets clock nets held, [llength [$block getInsts]] cells"

# the closure's routed ECO stage reads these two files
write_db $out/route.odb.part
file rename -force $out/route.odb.part $out/route.odb
file copy -force $base/final_slow.spef $out/route.spef
