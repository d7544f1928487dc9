source flow/lib/macros.tcl

# dispatch links beside their lanes
# Placement spread lane 2's link registers over the band and the middle channel, so that their clock gate's nets ran
# round lane 0. Each register that drives a lane's disp_* pin, with the buffers and inverters between them, moves
# under that pin: into the band for the south lanes and into the middle channel for the north ones.
set block [ord::get_db_block]
# the middle channel's keep-out from the floorplan goes, now that global placement has kept other cells out of it
source flow/dtu_top/channel.tcl
set keepouts [lmap blockage [$block getBlockages] {
  expr {[lmap edge {xMin yMin xMax yMax} {[$blockage getBBox] $edge}] eq [middle_channel_box] ? $blockage : [continue]}
}]
if {[llength $keepouts] != 1} {
  error "links: [llength $keepouts] keep-outs over the middle channel, against one from the floorplan"
}
odb::dbBlockage_destroy [lindex $keepouts 0]
puts "links: the middle channel's keep-out taken away"
set moved 0
foreach lane [instances_of dtu_lane] {
  set lane_bottom [[$lane getBBox] yMin]
  foreach iterm [$lane getITerms] {
    if {![string match disp_* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$lane_bottom - [dbu $link_offset]}]
    set net [$iterm getNet]
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
      set inst [$driver getInst]
      set master [$inst getMaster]
      set inputs [lmap input [$inst getITerms] {expr {[$input isInputSignal] ? $input : [continue]}}]
      $inst setLocation $x [expr {$y - [$master getHeight]}]
      incr moved
      if {[$master isSequential] || [llength $inputs] != 1} {
        break
      }
      set net [[lindex $inputs 0] getNet]
    }
  }
}
puts "links: $moved cells moved under the lanes' dispatch pins"
