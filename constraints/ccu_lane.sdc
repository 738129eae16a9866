# clock
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk_core]
set_clock_uncertainty -hold 10.0 [get_clocks clk_core]

# scan enable is held at 0 in func and at 1 in shift, the only value each mode allows
set_case_analysis $scan_enable [get_ports scan_en]

# loads and drivers
set_load 10.0 [all_outputs]
# views of the placed partition are read without port drivers, so that no driver delay enters their arcs
if {![info exists ::no_port_drivers] || !$::no_port_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the parent banks have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# partition ports
# Every port is registered on both sides of the boundary. The top's side takes 40% of the period
# (500 ps of 1.25 ns: clock to output, up to 300 um of M6 and M7 with a repeater, and setup),
# which leaves the partition 750 ps less uncertainty from its pin to its register and back.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set port_budget [expr {0.4 * $core_period}]
set_input_delay {*}$outside -max $port_budget [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0.0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max $port_budget [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
