yosys -import

# the top's RTL files, each one replaced by a file of the same name in REPLACE if there is one
set sources {}
foreach path $::env(SOURCES) {
  set stand_in [file join $::env(REPLACE) [file tail $path]]
  if {$::env(REPLACE) ne "" && [file exists $stand_in]} {
    log "elaborate: $path replaced by $stand_in"
    set path $stand_in
  }
  lappend sources $path
}

# the kit's clock gate stays a cell, simulated by its own model
read_verilog -lib tests/fourstate/icg_stub.v
read_slang --ignore-assertions --top dtu_top {*}$sources
hierarchy -check -top dtu_top

# processes and word-level cells to plain Verilog, with no case folded into a ROM and no initial value
yosys proc -norom
bwmuxmap
bmuxmap
demuxmap
opt_clean
setattr -unset init
write_verilog -noattr $::env(OUT)
