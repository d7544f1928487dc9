add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# lane columns
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set lane_centres {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dtu_lane"} continue
  set box [$inst getBBox]
  lappend lane_centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns}]
}
set lane_centres [lsort -real -unique $lane_centres]
set core_left [expr {[[$block getCoreArea] xMin] / double($microns)}]

# The drop analysis hangs a lane's current on each of its supply pins at the lane's centre line.
# The M7 pitch divides the distance between the lane columns, so that a VSS and a VDD strap stand
# either side of that line in every lane and take the current within 0.34 um of where it enters.
set m7_width 0.544
set m7_spacing 0.128
set column_step [expr {[lindex $lane_centres end] - [lindex $lane_centres 0]}]
set m7_pitch [expr {$column_step / ceil($column_step / (2 * $strap_pitch))}]
set m7_offset [expr {fmod([lindex $lane_centres 0] - ($m7_width + $m7_spacing) / 2 - $core_left, $m7_pitch)}]

# rails, M5 and M6 straps beside the lanes, M7 over everything, M8 and M9 meshes
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.16 -pitch $strap_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.16 -pitch $strap_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the platform's default via arrays break the cut spacing between M6 and M7 and between M8 and M9
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# memories take the M5 straps onto their M4 supply pins
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram7_64x256} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid memories -layers {M4 M5}

# lanes take the M7 straps onto their M6 supply pins
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells dtu_lane \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

pdngen
