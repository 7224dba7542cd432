# main mode: the input path to f2 misses setup at SS with every cell in RVT,
# and meets it with c1 to c6 in SLVT alone
create_clock -name clk -period 250 [get_ports clk]
set_input_delay -max 20 -clock clk [get_ports d]
set_input_delay -min 0 -clock clk [get_ports d]
set_input_delay -max 0 -clock clk [get_ports scan_in]
set_input_delay -min 50 -clock clk [get_ports scan_in]
set_output_delay 0 -clock clk [get_ports q]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
