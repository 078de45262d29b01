# capture branch of the mode mux
# The flow's constraints leave both inputs of the mode mux live, so a hold check at a group register took the late
# clock through the capture gate against an early port reference or launch straight from clk. No test mode has both
# branches at once. Repair after the tree and after global routing times the functional branch only.
set_disable_timing -from A1 -to Y [get_cells u_test_controller.u_mode_mux.u_and_or]
