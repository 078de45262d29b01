# second power and IR run, every chain shifting random data at 100 MHz
# Each level is judged on the layout that it was signed off with, and the two runs go one at a time. The window is
# the shift itself, which the bench marks with its own figures.
SHIFT_IR_WORKLOAD = test=shift_power
SHIFT_IR_SETTINGS = -D workload=$(SHIFT_IR_WORKLOAD) -D power_mode=shift -D power_from=shift_start_ns \
	-D power_to=shift_end_ns

# By default the cluster counts each tile at the power of the tile's whole run, which is on the FIR workload. The
# shift run reads a configuration that includes the cluster's and sets each tile at the power of the tile's shift
# run, written in as a number, because power.macro_mw takes no [vars] entry. The tile's run must be on the layout
# that is there now.
SHIFT_IR_CLUSTER_CONFIG = $(SIGNOFF_RUNS)/cluster-shift-ir.toml

.PHONY: shift-ir tile-shift-ir cluster-shift-ir

shift-ir:
	$(MAKE) --no-print-directory tile-shift-ir; \
	tile=$$?; \
	$(MAKE) --no-print-directory cluster-shift-ir && test $$tile -eq 0

tile-shift-ir:
	signoff run signoff/tile.toml -j $(SIGNOFF_CORES) --only power,ir $(SHIFT_IR_SETTINGS) \
		--out $(SIGNOFF_RUNS)/tile-shift-ir

cluster-shift-ir:
	python3 -B scripts/shift_power_config.py $(SIGNOFF_RUNS)/tile-shift-ir --workload $(SHIFT_IR_WORKLOAD) \
		--layout $(TILE_BUILD)/6_final.def --include signoff/cluster.toml --name cluster --macro cgra_tile \
		--output $(SHIFT_IR_CLUSTER_CONFIG)
	signoff run $(SHIFT_IR_CLUSTER_CONFIG) -j $(SIGNOFF_CORES) --only power,ir $(SHIFT_IR_SETTINGS) \
		--out $(SIGNOFF_RUNS)/cluster-shift-ir
