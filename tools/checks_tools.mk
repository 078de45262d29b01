# simulator of the project's own checks: Poppy, in four states
# $(1) file list, $(2) top, $(3) include folder
CHECK_SIMULATION_SEED = 1
check_simulate_rtl = poppy sim -f $(1) --top $(2) +incdir+$(3) --seed $(CHECK_SIMULATION_SEED)

# Netlists run with the kit's cell models, whose timing checks are left out.
check_simulate_netlist = poppy sim -nospecify -f $(1) --top $(2) +incdir+$(3) --seed $(CHECK_SIMULATION_SEED)
