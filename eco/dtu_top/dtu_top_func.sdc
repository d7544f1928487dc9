# clock
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the memories have a typical view only, so they get twice the cells' derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]

# transition limits
set_max_transition 110 [current_design]
set_max_transition -clock_path 80 [get_clocks clk]

# functional mode holds the scan enable low
set_case_analysis 0 [get_ports scan_en]

# port budgets
set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set ray_inputs [get_ports {ray_valid ray_data[*]}]
set_input_delay {*}$outside -max 445 $ray_inputs
set_input_delay {*}$outside -min 0 $ray_inputs
set_output_delay {*}$outside -max 445 [get_ports ray_ready]
set_output_delay {*}$outside -min 0 [get_ports ray_ready]

set triangle_inputs [get_ports {tri_valid tri_data[*]}]
set_input_delay {*}$outside -max 555 $triangle_inputs
set_input_delay {*}$outside -min 0 $triangle_inputs
set_output_delay {*}$outside -max 555 [get_ports tri_ready]
set_output_delay {*}$outside -min 0 [get_ports tri_ready]

set candidate_outputs [get_ports {cand_valid cand_data[*]}]
set_input_delay {*}$outside -max 500 [get_ports cand_ready]
set_input_delay {*}$outside -min 0 [get_ports cand_ready]
set_output_delay {*}$outside -max 500 $candidate_outputs
set_output_delay {*}$outside -min 0 $candidate_outputs

# scan ports carry no data in this mode and take the lanes' 40% of the period
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 444 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 444 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# rst_n is asynchronous and enters a two-flop synchronizer, so it keeps a one-period bound and no hold check
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
