create_clock -name clk -period 1250 [get_ports clk]
set_input_delay 500 -clock clk [get_ports req_vallid]
set_false_path -from [get_pins u_missing/QN]
