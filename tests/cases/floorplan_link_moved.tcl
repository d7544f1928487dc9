source flow/lib/common.tcl
read_db $::env(ODB)
set block [ord::get_db_block]

# first register behind a disp_data pin of lane 2
set register ""
foreach iterm [[$block findInst u_lane2] getITerms] {
  if {![string match disp_data* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
    continue
  }
  set driver [[$iterm getNet] getFirstOutput]
  while {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[[$inst getMaster] findMTerm D] ne "NULL"} {
      set register $inst
      break
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set driver [[$input getNet] getFirstOutput]
  }
  if {$register ne ""} {
    break
  }
}
if {$register eq ""} {
  error "no register drives a disp_data pin of u_lane2"
}

# into the band under lane 0, on the row at half the band's height
lassign [macro_box [$block findInst u_lane0]] left lane_bottom right
lassign [core_box] - core_bottom
set x [dbu [expr {($left + $right) / 2}]]
set y [dbu [expr {($core_bottom + $lane_bottom) / 2}]]
set target ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] <= $x && $x < [$box xMax] && [$box yMin] <= $y && $y < [$box yMax]} {
    set target $row
    break
  }
}
if {$target eq ""} {
  error "no row under u_lane0 at [microns $x] [microns $y] um"
}
set box [$target getBBox]
set x [expr {$x - ($x - [$box xMin]) % [$target getSpacing]}]
$register setOrient [$target getOrient]
$register setLocation $x [$box yMin]
puts [format "link case: %s of u_lane2 moved to (%.3f, %.3f)" [$register getName] [microns $x] [microns [$box yMin]]]

write_db $::env(OUT)
