current_design jarvis_glrt
create_clock -name core_clk -period 8.0000 [get_ports {clk}]
set_propagated_clock [get_clocks {core_clk}]
source /opt/signoff/sdc.tcl
set_input_delay 3.5000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {valid_q/CLK}] [get_ports {smp_valid}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {valid_q/CLK}] [get_ports {smp_valid}]
set_output_delay 3.1000 -clock [get_clocks {core_clk}] -max -add_delay [get_ports {det_valid}]
set_input_delay 10.0000 -clock [get_clocks {core_clk}] -max -add_delay [get_ports {reg_req}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay [get_ports {reg_req}]
set_output_delay 1.0000 -clock [get_clocks {core_clk}] -max -add_delay [get_ports {scan_out[0]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay [get_ports {scan_out[0]}]
set_input_delay 1.0000 -clock [get_clocks {core_clk}] -max -add_delay [get_ports {scan_out[1]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay [get_ports {scan_out[1]}]
set_case_analysis 0 [get_ports {scan_en}]
set_timing_derate -cell_delay -late 1.0500
