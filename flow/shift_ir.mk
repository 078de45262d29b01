# second power and IR run, every chain shifting random data at 100 MHz
# Each level is judged on the layout that it was signed off with, and the two runs go one at a time. The window is
# the shift itself, which the bench marks with its own figures.
SHIFT_IR_SETTINGS = -D workload=test=shift_power -D power_mode=shift -D power_from=shift_start_ns \
	-D power_to=shift_end_ns

.PHONY: shift-ir tile-shift-ir cluster-shift-ir

shift-ir:
	$(MAKE) --no-print-directory tile-shift-ir; \
	tile=$$?; \
	$(MAKE) --no-print-directory cluster-shift-ir && test $$tile -eq 0

tile-shift-ir:
	signoff run signoff/tile.toml -j $(SIGNOFF_CORES) --only power,ir $(SHIFT_IR_SETTINGS) \
		--out $(SIGNOFF_RUNS)/tile-shift-ir

cluster-shift-ir:
	signoff run signoff/cluster.toml -j $(SIGNOFF_CORES) --only power,ir $(SHIFT_IR_SETTINGS) \
		--out $(SIGNOFF_RUNS)/cluster-shift-ir
