# release 2.1: the project's own checks on the spares tile and cluster
# Release 2.0's checks with the 2.1 layouts, netlists and parasitics, and the checks of the spare groups and the
# revision cells on the placed and the final layout of each level.
SPARE_CHECK_BUILD = build/checks/spares
# The cluster under check: release 2.1's by default; the cluster repair names its own.
SPARE_CHECK_CLUSTER = $(CLUSTER_S_BUILD)
SPARE_CHECK_CLUSTER_SIGNOFF = $(CLUSTER_S_SIGNOFF)
SPARE_CHECK_CLUSTER_NAME = cluster_spares
SPARE_CHECK_SOURCES = cluster-spares-sources
SPARE_CHECK_BANDS = cluster-spares-bands
SPARE_CHECK_RELEASE = 2.1
SPARE_CHECK_FLOORPLAN = $(SPARE_CHECK_BUILD)/tile_floorplan_spares.def
SPARE_CHECK_TILE_LEF = $(CLUSTER_S_TILE)/cgra_tile.lef
SPARE_CHECK_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/$(SPARE_CHECK_CLUSTER_NAME).json'))['files']))")
SPARE_CHECKS = check-chains check-shift check-vt-share check-hold-buffers check-clock-figures check-flat-timing \
	check-hold-difference check-reset-x check-reset-x-netlist check-timer-inputs check-spare-reach \
	check-spare-inventory check-spare-hold-buffers
SPARE_CHECK_SETTINGS = CHECKS_BUILD=$(SPARE_CHECK_BUILD) \
	CHECK_TILE_FLOORPLAN=$(SPARE_CHECK_FLOORPLAN) CHECK_TILE_PLACED=$(TILE_S_BUILD)/3_place.def \
	CHECK_CLUSTER_PLACED=$(SPARE_CHECK_CLUSTER)/3_place.def \
	CHECK_TILE_FINAL=$(TILE_S_BUILD)/6_final.def CHECK_TILE_NETLIST=$(TILE_S_SIGNOFF)/layout/final.v \
	CHECK_TILE_SPEF=$(TILE_S_SIGNOFF)/parasitics/SS.spef CHECK_TILE_CHAINS=$(TILE_S_BUILD)/scan_chains.tsv \
	CLUSTER_TILE_LEF=$(SPARE_CHECK_TILE_LEF) CLUSTER_TILE_SLOW_LIB=$(CLUSTER_S_TILE)/cgra_tile_SS.lib \
	CHECK_CLUSTER_FINAL=$(SPARE_CHECK_CLUSTER)/6_final.def CHECK_CLUSTER_NETLIST=$(SPARE_CHECK_CLUSTER_SIGNOFF)/layout/final.v \
	CHECK_CLUSTER_SPEF=$(SPARE_CHECK_CLUSTER_SIGNOFF)/parasitics/SS.spef CHECK_CLUSTER_CHAINS=$(SPARE_CHECK_CLUSTER)/scan_chains.tsv \
	CHECK_CLUSTER_RTL="$(SPARE_CHECK_RTL)" CHECK_TIMER_INPUTS=$(CHECK_INPUTS_ALONE_HOOK) CHECK_TILE_SDC_NAME=tile_low_power

.PHONY: spares-checks check-floorplan-spares spares-flat-boundary tile-spares-gate-enables check-spare-reach \
	check-spare-inventory check-spare-hold-buffers spare-leaves

spares-checks: $(SPARE_CHECK_SOURCES)
	$(MAKE) --no-print-directory --keep-going $(SPARE_CHECKS) $(SPARE_CHECK_SETTINGS)

# the floorplan and scan check and the spare checks on both placed levels, and the bands' floors on the cluster's
# floorplan
check-floorplan-spares: $(SPARE_CHECK_FLOORPLAN)
	$(MAKE) --no-print-directory --keep-going check-floorplan-tile check-floorplan-cluster $(SPARE_CHECK_BANDS) \
		check-spare-reach check-spare-inventory $(SPARE_CHECK_SETTINGS) SPARE_CHECK_STAGES=3_place

# The spares are created at global placement, so the floorplan's utilization is read from its DEF with the placed
# spares added.
$(SPARE_CHECK_FLOORPLAN): FORCE
	mkdir -p $(@D)
	$(CHECK_PYTHON) scripts/floorplan_spares_def.py $(TILE_S_BUILD)/2_floorplan.def $(TILE_S_BUILD)/3_place.def $@

# spare groups and revision cells
# Reach is measured on each stage named. The inventory checks each stage, and compares the placed and the final
# layout when both are named.
SPARE_CHECK_STAGES = 3_place 6_final
SPARE_CHECK_REACH_UM = 10
SPARE_CHECK_REVISION = 1
SPARE_CHECK_LEFS = $(addprefix --lef ,$(CHECK_LEFS))
SPARE_CHECK_SPARES = $(SPARE_CHECK_BUILD)/spares
spare_check_compare = $(if $(filter 6_final,$(SPARE_CHECK_STAGES)),--final $(1)/6_final.def)

check-spare-reach:
	mkdir -p $(SPARE_CHECK_SPARES)
	status=0; \
	for stage in $(SPARE_CHECK_STAGES); do \
		$(CHECK_PYTHON) scripts/spare_reach.py tile $(TILE_S_BUILD)/$$stage.def $(SPARE_CHECK_LEFS) \
			--reach-um $(SPARE_CHECK_REACH_UM) > $(SPARE_CHECK_SPARES)/reach_tile_$$stage.log 2>&1 || status=1; \
		cat $(SPARE_CHECK_SPARES)/reach_tile_$$stage.log; \
		$(CHECK_PYTHON) scripts/spare_reach.py cluster $(SPARE_CHECK_CLUSTER)/$$stage.def $(SPARE_CHECK_LEFS) \
			--lef $(SPARE_CHECK_TILE_LEF) --reach-um $(SPARE_CHECK_REACH_UM) \
			> $(SPARE_CHECK_SPARES)/reach_cluster_$$stage.log 2>&1 || status=1; \
		cat $(SPARE_CHECK_SPARES)/reach_cluster_$$stage.log; \
	done; \
	exit $$status

check-spare-inventory:
	mkdir -p $(SPARE_CHECK_SPARES)
	status=0; \
	$(CHECK_PYTHON) scripts/spare_inventory.py tile --placed $(TILE_S_BUILD)/3_place.def \
		$(call spare_check_compare,$(TILE_S_BUILD)) $(SPARE_CHECK_LEFS) \
		> $(SPARE_CHECK_SPARES)/inventory_tile.log 2>&1 || status=1; \
	cat $(SPARE_CHECK_SPARES)/inventory_tile.log; \
	$(CHECK_PYTHON) scripts/spare_inventory.py cluster --placed $(SPARE_CHECK_CLUSTER)/3_place.def \
		$(call spare_check_compare,$(SPARE_CHECK_CLUSTER)) $(SPARE_CHECK_LEFS) --revision $(SPARE_CHECK_REVISION) \
		> $(SPARE_CHECK_SPARES)/inventory_cluster.log 2>&1 || status=1; \
	cat $(SPARE_CHECK_SPARES)/inventory_cluster.log; \
	exit $$status

# hold buffers at the cluster against release 2.1's goal, spares counted
# check-hold-buffers still holds both levels to the specification's limit.
SPARE_CHECK_HOLD_LIMIT_PERCENT = 6.0

check-spare-hold-buffers:
	$(CHECK_PYTHON) scripts/hold_buffers.py cluster $(SPARE_CHECK_CLUSTER)/6_final.def $(SPARE_CHECK_LEFS) \
		--macro cgra_tile --max-percent $(SPARE_CHECK_HOLD_LIMIT_PERCENT)

# clock leaves of each spare group for the integration notes, from the final layouts
SPARE_LEAVES_FOLDER = $(DOC_FOLDER)

spare-leaves:
	mkdir -p $(SPARE_CHECK_SPARES) $(SPARE_LEAVES_FOLDER)
	status=0; \
	$(CHECK_PYTHON) scripts/spare_leaves.py tile $(TILE_S_BUILD)/6_final.def $(SPARE_CHECK_LEFS) \
		--command "make spare-leaves" --output $(SPARE_LEAVES_FOLDER)/spare_leaves_tile.rst.inc \
		> $(SPARE_CHECK_SPARES)/leaves_tile.log 2>&1 || status=1; \
	grep -v ' at (\|: ring_clk leaf' $(SPARE_CHECK_SPARES)/leaves_tile.log; \
	$(CHECK_PYTHON) scripts/spare_leaves.py cluster $(SPARE_CHECK_CLUSTER)/6_final.def $(SPARE_CHECK_LEFS) \
		--lef $(SPARE_CHECK_TILE_LEF) --command "make spare-leaves" \
		--output $(SPARE_LEAVES_FOLDER)/spare_leaves_cluster.rst.inc > $(SPARE_CHECK_SPARES)/leaves_cluster.log 2>&1 \
		|| status=1; \
	grep -v ' at (\|: ring_clk leaf' $(SPARE_CHECK_SPARES)/leaves_cluster.log; \
	exit $$status

# the worst flat paths across the tile boundaries by class, beside release 2.0's
# Release 2.0's figures are kept in runs/reports, written by make compact-flat-boundary-excerpt after
# compact-flat-boundary, since a release run does not sign release 2.0 off again.
SPARE_CHECK_BOUNDARY = $(SPARE_CHECK_BUILD)/flat_timing/boundary
SPARE_CHECK_BOUNDARY_BEFORE = runs/reports/compact_flat_boundary.txt

.PHONY: compact-flat-boundary-excerpt

compact-flat-boundary-excerpt:
	for mode in $(CHECK_MODES); do \
		grep '^FIGURE flat_[a-z0-9_]*_\(setup\|hold\)_' $(COMPACT_CHECKS_BUILD)/flat_timing/boundary/$$mode.log \
			| sed "s/^/$$mode /" || exit 1; \
	done > $(SPARE_CHECK_BOUNDARY_BEFORE)

spares-flat-boundary:
	$(MAKE) --no-print-directory flat-boundary $(SPARE_CHECK_SETTINGS); \
	status=$$?; \
	for mode in $(CHECK_MODES); do \
		grep -q "^$$mode FIGURE" $(SPARE_CHECK_BOUNDARY_BEFORE) && test -f $(SPARE_CHECK_BOUNDARY)/$$mode.log || \
			{ echo "spares-flat-boundary: FAIL no figures of $$mode from both releases"; status=1; continue; }; \
		echo "$$mode: figure, release 2.0, release $(SPARE_CHECK_RELEASE) (ps)"; \
		awk -v mode=$$mode 'FNR == NR { if ($$1 == mode) before[$$3] = $$4; next } \
			$$1 == "FIGURE" && $$2 ~ /_(setup|hold)_/ { print "  " $$2, ($$2 in before ? before[$$2] : "none"), $$3 }' \
			$(SPARE_CHECK_BOUNDARY_BEFORE) $(SPARE_CHECK_BOUNDARY)/$$mode.log; \
	done; \
	exit $$status

# enable paths at the clock gates, as for the low-power tile
tile-spares-gate-enables:
	$(MAKE) --no-print-directory tile-low-power-gate-enables CHECKS_BUILD=$(SPARE_CHECK_BUILD) \
		GATE_TILE_BUILD=$(TILE_S_BUILD) GATE_TILE_SIGNOFF=$(TILE_S_SIGNOFF)

# IR at both bump phases of a 50 um step, on the FIR and the shift workloads
# The whole sign-off run judges the FIR workload at phase 0. Phase 1 has a configuration of its own, and each
# shift-workload run counts each tile at the 2.1 tile's own shift run's power.
SPARE_CHECK_IR_RUNS = $(SIGNOFF_RUNS)/spares-ir

.PHONY: spares-ir-phases spares-tile-shift-ir spares-drop-maps

spares-tile-shift-ir:
	signoff run signoff/tile_spares.toml -j $(SIGNOFF_CORES) --only power,ir $(SHIFT_IR_SETTINGS) \
		--out $(SPARE_CHECK_IR_RUNS)/tile-shift

spares-ir-phases: spares-tile-shift-ir
	mkdir -p $(SPARE_CHECK_IR_RUNS)
	status=0; \
	signoff run signoff/$(SPARE_CHECK_CLUSTER_NAME)_phase_1.toml -j $(SIGNOFF_CORES) $(CLUSTER_S_SIGNOFF_VARS) --only power,ir \
		--out $(SPARE_CHECK_IR_RUNS)/cluster-fir-phase-1 > $(SPARE_CHECK_IR_RUNS)/cluster-fir-phase-1.log 2>&1 || status=1; \
	tail -3 $(SPARE_CHECK_IR_RUNS)/cluster-fir-phase-1.log; \
	for phase in 0 1; do \
		config=signoff/$(SPARE_CHECK_CLUSTER_NAME)$$(test $$phase = 0 || echo _phase_$$phase).toml; \
		python3 -B scripts/shift_power_config.py $(SPARE_CHECK_IR_RUNS)/tile-shift --workload $(SHIFT_IR_WORKLOAD) \
			--layout $(TILE_S_BUILD)/6_final.def --include $$config --name $(SPARE_CHECK_CLUSTER_NAME) --macro cgra_tile \
			--output $(SPARE_CHECK_IR_RUNS)/cluster-shift-phase-$$phase.toml || { status=1; continue; }; \
		signoff run $(SPARE_CHECK_IR_RUNS)/cluster-shift-phase-$$phase.toml -j $(SIGNOFF_CORES) $(CLUSTER_S_SIGNOFF_VARS) \
			--only power,ir $(SHIFT_IR_SETTINGS) --out $(SPARE_CHECK_IR_RUNS)/cluster-shift-phase-$$phase \
			> $(SPARE_CHECK_IR_RUNS)/cluster-shift-phase-$$phase.log 2>&1 || status=1; \
		tail -3 $(SPARE_CHECK_IR_RUNS)/cluster-shift-phase-$$phase.log; \
	done; \
	exit $$status

# drop maps of release 2.1 at both phases, and the worst drop in each band of the cluster against its share of
# the IR limit
spares-drop-maps:
	$(MAKE) --no-print-directory drop-maps CHECKS_BUILD=$(SPARE_CHECK_BUILD) \
		DROP_MAP_RUNS="tile_spares_fir:$(TILE_S_SIGNOFF):0.54 \
		$(SPARE_CHECK_CLUSTER_NAME)_fir_phase_0:$(SPARE_CHECK_CLUSTER_SIGNOFF):1.35 \
		$(SPARE_CHECK_CLUSTER_NAME)_fir_phase_1:$(SPARE_CHECK_IR_RUNS)/cluster-fir-phase-1:1.35 \
		tile_spares_shift:$(SPARE_CHECK_IR_RUNS)/tile-shift:0.54 \
		$(SPARE_CHECK_CLUSTER_NAME)_shift_phase_0:$(SPARE_CHECK_IR_RUNS)/cluster-shift-phase-0:1.35 \
		$(SPARE_CHECK_CLUSTER_NAME)_shift_phase_1:$(SPARE_CHECK_IR_RUNS)/cluster-shift-phase-1:1.35"
	status=0; \
	for run in fir_phase_0:$(SPARE_CHECK_CLUSTER_SIGNOFF) fir_phase_1:$(SPARE_CHECK_IR_RUNS)/cluster-fir-phase-1 \
			shift_phase_0:$(SPARE_CHECK_IR_RUNS)/cluster-shift-phase-0 \
			shift_phase_1:$(SPARE_CHECK_IR_RUNS)/cluster-shift-phase-1; do \
		$(CHECK_PYTHON) scripts/band_drop.py $${run#*:} --def $(SPARE_CHECK_CLUSTER)/6_final.def --tile-size 68.58 68.58 \
			--limit-percent $(CLUSTER_IR_LIMIT_PERCENT) --name $(SPARE_CHECK_CLUSTER_NAME)_$${run%%:*} || status=1; \
	done; \
	exit $$status
