yosys -import

# one level's RTL with the other level's module left as a black box
set options [list --ignore-assertions --top $::env(TOP)]
foreach module $::env(BLACKBOX) {
  lappend options --blackboxed-module $module
}
read_verilog -lib tests/fourstate/icg_stub.v
read_slang {*}$options {*}$::env(SOURCES)
hierarchy -check -top $::env(TOP)

yosys proc -norom
bwmuxmap
bmuxmap
demuxmap
opt_clean
setattr -unset init
write_verilog -noattr -selected $::env(OUT)
