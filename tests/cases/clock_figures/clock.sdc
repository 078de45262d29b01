set_units -time ps -capacitance fF
create_clock -name clk -period 1176 [get_ports clk]
