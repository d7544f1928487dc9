add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps on M5 and M6, which are also the lane's supply pins
# The M5 straps stand at half the M6 pitch. At 5.4 um the lane's workload dropped 2.4%, against its share of 1%.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch [expr {$strap_pitch / 2}] -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# memories take the M5 straps onto their M4 supply pins
set ray_state_master fakeregfile_32x46
define_pdn_grid -name memories -voltage_domains CORE -macro \
  -cells [lsearch -all -inline -exact -not $macro_masters $ray_state_master] \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid memories -layers {M4 M5}

# The ray-state banks draw as much as a shell bank on 6 um of width, and two M5 straps of each net
# over one of them left 1.06% of drop at its pins. Their own straps at a third of the core pitch
# feed each of them from seven a net and take M5 tracks only over the banks.
define_pdn_grid -name ray_state -voltage_domains CORE -macro -cells $ray_state_master \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid ray_state -layer M5 -width 0.12 -spacing 0.072 -pitch [expr {$strap_pitch / 6}] -offset 0.4
add_pdn_connect -grid ray_state -layers {M4 M5}
add_pdn_connect -grid ray_state -layers {M5 M6}

pdngen
