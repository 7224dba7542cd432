# shift: scan_en switches, and the input path to f1 is short: d's early
# arrival leaves it a few ps of hold at FF with its buffers in RVT, and none
# with b1 and b2 in SLVT
create_clock -name clk -period 1000 [get_ports clk]
set_input_delay -max 0 -clock clk [get_ports {d scan_en scan_in}]
set_input_delay -min -48 -clock clk [get_ports d]
set_input_delay -min 50 -clock clk [get_ports {scan_en scan_in}]
set_output_delay 0 -clock clk [get_ports q]
set_case_analysis 1 [get_ports test_mode]
