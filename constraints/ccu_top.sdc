# clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk_core]
set_clock_uncertainty -hold 10.0 [get_clocks clk_core]
create_clock -name clk_fab -period $fab_period [get_ports clk_fab]
set_clock_uncertainty -setup $fab_setup_uncertainty [get_clocks clk_fab]
set_clock_uncertainty -hold 10.0 [get_clocks clk_fab]

# scan enable is held at 0 in func and at 1 in shift, the only value each mode allows
set_case_analysis $scan_enable [get_ports scan_en]

# loads and drivers
set_load 10.0 [all_outputs]
# views are read without port drivers, so that no driver delay enters their arcs
if {![info exists ::no_port_drivers] || !$::no_port_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the staging buffers and the histogram table have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x64}]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set fab_outside [at_mean_arrival clk_fab]

# edge stream
set_input_delay {*}$core_outside -max $edge_budget [get_ports {edge_valid edge_data*}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {edge_valid edge_data*}]
set_output_delay {*}$core_outside -max $edge_budget [get_ports edge_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports edge_ready]

# label stream
set_output_delay {*}$core_outside -max $label_budget [get_ports {label_valid label_data*}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {label_valid label_data*}]
set_input_delay {*}$core_outside -max $label_budget [get_ports label_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports label_ready]

# fabric port
set_input_delay {*}$fab_outside -max $fab_budget [get_ports {fab_in_valid fab_in_last fab_in_data* fab_out_ready}]
set_input_delay {*}$fab_outside -min 0.0 [get_ports {fab_in_valid fab_in_last fab_in_data* fab_out_ready}]
set_output_delay {*}$fab_outside -max $fab_budget [get_ports {fab_out_valid fab_out_last fab_out_data* fab_in_ready}]
set_output_delay {*}$fab_outside -min 0.0 [get_ports {fab_out_valid fab_out_last fab_out_data* fab_in_ready}]

# scan: chains 0 to 7 on clk_core, chain 8 on clk_fab, at 40% of the period outside
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max [expr {0.4 * $core_period}] $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_input_delay {*}$core_outside -max [expr {0.4 * $core_period}] [get_ports scan_en]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_en]
set_output_delay {*}$core_outside -max [expr {0.4 * $core_period}] $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay {*}$fab_outside -max [expr {0.4 * $fab_period}] [get_ports {scan_in[8]}]
set_input_delay {*}$fab_outside -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$fab_outside -max [expr {0.4 * $fab_period}] [get_ports {scan_out[8]}]
set_output_delay {*}$fab_outside -min 0.0 [get_ports {scan_out[8]}]

# resets
# rst_core_n is asynchronous and reaches reset synchronizers only, so its path is bounded to one fabric period
set_max_delay -ignore_clock_latency 1000.0 -from [get_ports rst_core_n]
# the synchronizers retime its release, so the asynchronous path has no hold check
set_false_path -hold -from [get_ports rst_core_n]
# rst_fab_n the same way
set_max_delay -ignore_clock_latency 1000.0 -from [get_ports rst_fab_n]
set_false_path -hold -from [get_ports rst_fab_n]

# clock crossings
# Only Gray-coded FIFO pointers and two-flop synchronizers cross between the asynchronous clocks.
# Each crossing is bounded to the fabric period without clock latency, which keeps the pointer bits
# within one capture period of each other.
set_max_delay -ignore_clock_latency 1000.0 -from [get_clocks clk_core] -to [get_clocks clk_fab]
# the same bound in the other direction
set_max_delay -ignore_clock_latency 1000.0 -from [get_clocks clk_fab] -to [get_clocks clk_core]
# a synchronizer samples at any phase, so a crossing has no hold check
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fab]
# the same in the other direction
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_core]
