current_design clock_gate_case
create_clock -name clk -period 1000.0000 [get_ports {clk}]
set_propagated_clock [get_clocks {clk}]
set_input_delay 100.0000 -clock [get_clocks {clk}] [get_ports {enable d}]
set_output_delay 100.0000 -clock [get_clocks {clk}] [get_ports {q}]
set_case_analysis 1 [get_ports {scan_en}]
