yosys -import

set design $::env(DESIGN)
source flow/lib/platform.tcl
source flow/$design/setup.tcl
set out build/$design
file mkdir $out/synth

# abc and dfflibmap read plain Liberty, so the slow views are unpacked under the build folder
proc unpacked {library} {
  if {[file extension $library] ne ".gz"} {
    return $library
  }
  set copy $::out/synth/[file rootname [file tail $library]]
  if {![file exists $copy]} {
    exec gzip -dc $library > $copy.part
    file rename -force $copy.part $copy
  }
  return $copy
}

set mapping_libraries {}
foreach library [cell_libraries slow $cell_flavours] {
  lappend mapping_libraries [unpacked $library]
}
set register_library [lsearch -inline $mapping_libraries *SEQ_RVT_SS*]

foreach library $mapping_libraries {
  read_liberty -lib $library
}
set memory_libraries [macro_libraries $rtl_memories]
foreach library $memory_libraries {
  read_liberty -lib $library
}

# design sources
set sources {}
set list [open $::env(RTL_LIST)]
foreach line [split [read $list] "\n"] {
  if {[string trim $line] ne ""} {
    lappend sources [string trim $line]
  }
}
close $list

set slang_options [list -D SYNTHESIS --ignore-assertions --top $design]
foreach module $blackbox_modules {
  lappend slang_options --blackboxed-module $module
}
read_slang {*}$slang_options {*}$sources
setattr -unset init
hierarchy -check -top $design

# slang leaves the parameters of a black box on its instances, which the netlist readers downstream reject
foreach module $blackbox_modules {
  set cells [tee -q -s result.string dump t:$module]
  foreach {line name} [regexp -all -inline -line {^\s*parameter\s+\\(\S+)} $cells] {
    setparam -unset $name t:$module
  }
}

# coarse synthesis, flattened
synth -top $design -flatten -run :fine
opt -purge

synth -top $design -run fine:check -noabc
renames -wire
opt -purge

# register enables become clock gates beside the gates that the RTL instantiates, counted on single-bit flops
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size $clock_gate_min_registers

# registers map to DFFHQNx1 alone, the cell that has a scan twin of the same pins
set register_dont_use {}
foreach cell {DFFHQNx2* DFFHQNx3* DFFHQx4* DFFLQ* DHL* DLL* SDF* ICG*} {
  lappend register_dont_use -dont_use $cell
}
dfflibmap -liberty $register_library {*}$register_dont_use
opt

# logic mapping at the slow corner
set constraints [open $out/synth/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_R"
puts $constraints "set_load $abc_load"
close $constraints

set library_options {}
foreach library $mapping_libraries {
  lappend library_options -liberty $library
}
foreach cell $dont_use_cells {
  lappend library_options -dont_use $cell
}
set abc_options [list -constr $out/synth/abc.constr -D $abc_delay]
if {[info exists abc_commands]} {
  set script [open $out/synth/abc.script w]
  puts $script [regsub -all -line {^\s+} [string trim [string map [list "{D}" "-D $abc_delay"] $abc_commands]] ""]
  close $script
  lappend abc_options -script $out/synth/abc.script
} elseif {$abc_script ne ""} {
  lappend abc_options -script $abc_script
}
abc {*}$library_options {*}$abc_options

setundef -zero
splitnets
opt_clean -purge

# A register enable that abc reduces to a constant 1 leaves its clock gate open for good, and OpenSTA passes no
# edge through an ICG whose ENA is held at 1. Such a gate is removed and its registers take its clock directly.
set gate_dump [tee -q -s result.string dump t:ICGx1_ASAP7_75t_R]
set open_gates 0
foreach {match gate connections} [regexp -all -inline {cell \\ICGx1_ASAP7_75t_R (\S+)\n((?:[ \t]+connect [^\n]*\n)+)} $gate_dump] {
  set pins [dict create]
  foreach {line pin net} [regexp -all -inline -line {^\s+connect \\(\w+) (.+)$} $connections] {
    dict set pins $pin $net
  }
  if {[dict get $pins ENA] eq "1'1"} {
    connect -set [dict get $pins GCLK] [dict get $pins CLK] $design
    incr open_gates
  }
}
if {$open_gates > 0} {
  opt_clean -purge
}
puts "synth: $open_gates clock gates with a constant enable removed"

hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y

# checks and figures
tee -o $out/synth/check.rpt check -assert -mapped
set stat_options {}
foreach library [concat $mapping_libraries $memory_libraries] {
  lappend stat_options -liberty $library
}
tee -o $out/synth/stat.rpt stat {*}$stat_options

write_verilog -noattr -noexpr -nohex -nodec $out/synth.v.part

# threshold-voltage mix, counted over the standard cells
set counts {R 0 L 0 SL 0}
set report [open $out/synth/stat.rpt]
foreach line [split [read $report] "\n"] {
  if {[regexp {^\s+(\d+)\s+\S+\s+\S+_ASAP7_75t_(R|L|SL)$} $line -> count flavour]} {
    dict incr counts $flavour $count
  }
}
close $report
set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
set shares [lmap flavour {R L SL} {format "%s %.1f%%" $flavour [expr {100.0 * [dict get $counts $flavour] / $total}]}]
puts "synth: $total cells, [join $shares {, }]"
if {[dict get $counts SL] > $slvt_limit * $total} {
  error "synth: SLVT cells exceed [expr {100 * $slvt_limit}]% of the cells"
}

file rename -force $out/synth.v.part $out/synth.v
