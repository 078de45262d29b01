# simulator of the project's own checks: Poppy, in four states
# $(1) file list, $(2) top, $(3) include folder
CHECK_SIMULATION_SEED = 1
check_simulate_rtl = poppy sim -f $(1) --top $(2) +incdir+$(3) --seed $(CHECK_SIMULATION_SEED)

# Netlists run with the kit's cell models, whose timing checks are left out.
check_simulate_netlist = poppy sim -nospecify -f $(1) --top $(2) +incdir+$(3) --seed $(CHECK_SIMULATION_SEED)

# timer of the flat timing across the hierarchy: laypnr
# OpenROAD (link_design -hier) and OpenSTA left every tile net at its pin load when each tile copy's SPEF was read
# under its instance path, so that a chain hop read 44.9 ps of hold flat against 99.3 ps alone. laypnr annotated the
# copies as the tile alone (99.25 ps), so the flat check runs in it.
CHECK_FLAT_TIMER = laypnr -no_init -no_splash -threads $(CHECK_THREADS) -exit

# laypnr's setting for inputs of one gate that carry one signal: each timed alone, as for the low-power tile's views
CHECK_INPUTS_ALONE_HOOK = tools/view_timer.tcl
