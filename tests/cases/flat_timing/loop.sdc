set_units -time ps -capacitance fF
create_clock -name clk -period 1176 [get_ports clk]
set_output_delay -clock clk -max 100 [get_ports data_out]
set_output_delay -clock clk -min 0 [get_ports data_out]
