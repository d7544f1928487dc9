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

# The clock port's net to the root gate is a signal net in the base, so it is typed as a clock net here, where the
# ECO's repair and route leave clock nets alone.
set retyped 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      $net setSigType CLOCK
      incr retyped
      break
    }
  }
}

# The clock tree must stay as it is, so repair may not buffer its nets. Its cells are not held: repair fails
# (RSZ-3006) where it would buffer a data net before a held cell's input, such as a clock gate's enable.
set clock_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch 1
    incr clock_nets
  }
}
puts "eco start: $clock_nets clock nets held ($retyped retyped), [llength [$block getInsts]] cells"

# the closure's routed ECO stage reads these two files
write_db $out/route.odb.part
file rename -force $out/route.odb.part $out/route.odb
file copy -force $base/final_slow.spef $out/route.spef
