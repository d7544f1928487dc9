source flow/lib/common.tcl
set limit [expr {[info exists ::env(LIMIT_PCT)] ? $::env(LIMIT_PCT) : 85.0}]

proc fail {text} {
  puts "gated flops: FAIL, $text"
  exit 1
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# walk back from a clock pin through repeaters to the first other driver; a gate whose enable is tied does not gate
proc clock_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return [list "an unconnected clock pin" ""]
    }
    if {[llength [$net getBTerms]] > 0} {
      return [list "port [[lindex [$net getBTerms] 0] getName]" ""]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [list "an undriven net" [$net getName]]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set enable [[$inst findITerm ENA] getNet]
      if {$enable eq "NULL"} {
        return [list "a gate with no enable" [$inst getName]]
      }
      set enable_driver [driver_of $enable]
      if {[llength [$enable getBTerms]] == 0 && $enable_driver eq ""} {
        return [list "a gate with an undriven enable" [$inst getName]]
      }
      if {$enable_driver ne "" && [[[$enable_driver getInst] getMaster] getType] in {CORE_TIEHIGH CORE_TIELOW}} {
        return [list "a gate with its enable tied" [$inst getName]]
      }
      return [list gate [$inst getName]]
    }
    if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
      return [list $master [$inst getName]]
    }
    set inputs [lmap term [$inst getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
    set iterm [lindex $inputs 0]
  }
  return [list "a repeater chain deeper than 64" ""]
}

proc count_flops {block} {
  set gated 0
  set total 0
  set sources {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(DFF|SDF|ASYNC_DFF)} [$master getName]]} {
      continue
    }
    incr total
    set clock ""
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
        set clock $iterm
      }
    }
    if {$clock eq ""} {
      fail "no clock pin on [$inst getName] ([$master getName])"
    }
    lassign [clock_source $clock] source through
    if {$source eq "gate"} {
      incr gated
    } else {
      dict lappend sources $source "[$inst getName] $through"
    }
  }
  if {$total == 0} {
    fail "no flops in [$block getName]"
  }
  foreach source [dict keys $sources] {
    set flops [dict get $sources $source]
    puts [format "gated flops: %d ungated behind %s, for example %s" [llength $flops] $source [lindex $flops 0]]
  }
  return [list $gated $total]
}

# the level's own flops; at the top the lanes are macros and their flops are counted from the lane's database
foreach file [list $::env(ODB)] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}
read_db $::env(ODB)
lassign [count_flops [ord::get_db_block]] gated total
set share [expr {100.0 * $gated / $total}]
puts [format "gated flops: %s own, %d of %d behind a clock gate (%.1f%%) in %s" $design $gated $total $share $::env(ODB)]
set failed [expr {$share < $limit}]

if {$design eq "dtu_top"} {
  set lane_odb [expr {[info exists ::env(LANE_ODB)] ? $::env(LANE_ODB) : "build/dtu_lane/final.odb"}]
  if {![file exists $lane_odb]} {
    fail "lane database $lane_odb is missing"
  }
  set lane_db [odb::dbDatabase_create]
  odb::read_db $lane_db $lane_odb
  lassign [count_flops [[$lane_db getChip] getBlock]] lane_gated lane_total
  set lane_share [expr {100.0 * $lane_gated / $lane_total}]
  set copies [llength [instances_of dtu_lane]]
  if {$copies == 0} {
    fail "no dtu_lane instances in $::env(ODB)"
  }
  set whole [expr {100.0 * ($gated + $copies * $lane_gated) / ($total + $copies * $lane_total)}]
  puts [format "gated flops: dtu_lane, %d of %d behind a clock gate (%.1f%%) in %s" $lane_gated $lane_total $lane_share \
    $lane_odb]
  puts [format "gated flops: whole block with %d lanes, %d of %d (%.1f%%)" $copies [expr {$gated + $copies * $lane_gated}] \
    [expr {$total + $copies * $lane_total}] $whole]
  set failed [expr {$failed || $lane_share < $limit || $whole < $limit}]
  set figures [format "own %.1f%%, lane %.1f%%, whole %.1f%% against at least %.0f%%" $share $lane_share $whole $limit]
} else {
  set figures [format "%.1f%% against at least %.0f%%" $share $limit]
}

if {$failed} {
  fail "$design $figures"
}
puts "gated flops: PASS, $design $figures"
