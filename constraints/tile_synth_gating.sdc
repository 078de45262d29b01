source constraints/tile_func.sdc

# neighbour bounds as port delays
# Synthesis reads the side-input bound as an exception on every register's data pin, and then keeps every enable's
# multiplexer. For the low-power tile's synthesis the bound moves into the side inputs' delay (1176 - 35 - 350 ps),
# which leaves a register the same 350 ps after the input. The side outputs' delay falls by as much, so a
# feed-through keeps its 376 ps, and the register-to-output bound is lowered with it to keep its 345 ps. Layout and
# sign-off read the tile's own constraints.
unset_path_exceptions -through $side_inputs -to [all_registers -data_pins]
unset_path_exceptions -from [all_registers -clock_pins] -to $side_outputs
set_input_delay {*}$outside -max 791 $side_inputs
set_output_delay {*}$outside -max -26 $side_outputs
set_max_delay -ignore_clock_latency [expr {380 - 35 - 26}] -from [all_registers -clock_pins] -to $side_outputs
