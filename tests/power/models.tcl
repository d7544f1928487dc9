yosys -import

# every memory model is its own top, so no hierarchy pass picks one
read_slang {*}$::env(SOURCES)
yosys proc -norom
opt_clean
setattr -unset init
write_verilog -noattr $::env(OUT)
