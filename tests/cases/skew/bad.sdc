create_clock -name core_clk -period 7.692 [get_ports clk]
set_input_delay -clock core_clk 1.0 [get_ports {rst_n d}]
set_output_delay -clock core_clk 1.0 [get_ports {q0 q1}]
