# compact cluster
# ECO 1's patched sources, synthesized against the compact tile's views and laid out around it. Build folder and
# settings are its own, so the released clusters do not rebuild.
CLUSTER_C_BUILD = build/cluster_compact
CLUSTER_C_FLOW = $(CLUSTER_C_BUILD)/orfs
CLUSTER_C_RESULTS = $(CLUSTER_C_FLOW)/results/asap7/cluster/base
CLUSTER_C_CONFIG = flow/cluster_compact/config.mk
CLUSTER_C_TILE = $(TILE_C_BUILD)
CLUSTER_C_TILE_VIEWS = $(CLUSTER_C_TILE)/cgra_tile.lef $(foreach corner,SS TT FF,$(CLUSTER_C_TILE)/cgra_tile_$(corner).lib)

.PHONY: cluster-compact-synth cluster-compact-floorplan cluster-compact-place cluster-compact-cts \
	cluster-compact-route cluster-compact-final cluster-compact-report cluster-compact-picture cluster-compact-bumps \
	cluster-compact-bands cluster-compact-early cluster-compact-signoff clean-cluster-compact

# synthesis of the patched sources
cluster-compact-synth: $(CLUSTER_C_BUILD)/synth.v

CLUSTER_C_SYNTH_INPUTS = $(ECO1_RTL) $(CLUSTER_SDC) tools/cluster_synth.tcl $(CLUSTER_C_TILE)/cgra_tile_SS.lib

$(CLUSTER_C_BUILD)/synth.v: $(call content_stamp,$(CLUSTER_C_BUILD)/synth,$(CLUSTER_C_SYNTH_INPUTS),$(SYNTH_STAMP))
	$(call synthesize_cluster,$(CLUSTER_SDC),$(CLUSTER_C_BUILD),$(CLUSTER_C_TILE)/cgra_tile_SS.lib,$(ECO1_RTL))

$(CLUSTER_C_RESULTS)/1_2_yosys.v: $(CLUSTER_C_BUILD)/synth.v
	mkdir -p $(CLUSTER_C_RESULTS)
	cp $(CLUSTER_C_BUILD)/synth.v $@
	cp $(CLUSTER_SDC) $(CLUSTER_C_RESULTS)/1_2_yosys.sdc

# layout stages, each kept as a database and a DEF
CLUSTER_C_FLOORPLAN_INPUTS = $(CLUSTER_C_RESULTS)/1_2_yosys.v $(CLUSTER_FLOW_SCRIPTS) $(CLUSTER_C_CONFIG) \
	$(CLUSTER_C_TILE_VIEWS) flow/cluster/write_def.tcl
CLUSTER_C_PLACE_INPUTS = $(CLUSTER_C_BUILD)/2_floorplan.def $(CLUSTER_FLOW_SCRIPTS) $(CLUSTER_C_CONFIG)
CLUSTER_C_CTS_INPUTS = $(CLUSTER_C_BUILD)/3_place.def $(CLUSTER_FLOW_SCRIPTS) $(CLUSTER_C_CONFIG)
CLUSTER_C_ROUTE_INPUTS = $(CLUSTER_C_BUILD)/4_cts.def $(CLUSTER_FLOW_SCRIPTS) $(CLUSTER_C_CONFIG)
CLUSTER_C_FINAL_INPUTS = $(CLUSTER_C_BUILD)/5_route.def $(CLUSTER_FLOW_SCRIPTS) $(CLUSTER_C_CONFIG) $(TILE_C_BUILD)/6_final.gds

cluster_compact_flow = $(call layout_flow,$(CLUSTER_C_CONFIG),$(CLUSTER_C_FLOW),$(CLUSTER_C_RESULTS),$(1))
cluster_compact_def = ODB_FILE=$(CLUSTER_C_RESULTS)/$(1).odb DEF_FILE=$(CLUSTER_C_BUILD)/$(1).def \
	$(call layout_script,flow/cluster/write_def.tcl,$(CLUSTER_C_BUILD)/$(1)_def.log)

cluster-compact-floorplan: $(CLUSTER_C_BUILD)/2_floorplan.def

cluster-compact-place: $(CLUSTER_C_BUILD)/3_place.def

cluster-compact-cts: $(CLUSTER_C_BUILD)/4_cts.def

cluster-compact-route: $(CLUSTER_C_BUILD)/5_route.def

cluster-compact-final: $(CLUSTER_C_BUILD)/6_final.def

$(CLUSTER_C_BUILD)/2_floorplan.def: $(call content_stamp,$(CLUSTER_C_BUILD)/2_floorplan,$(CLUSTER_C_FLOORPLAN_INPUTS),$(LAYOUT_STAMP))
	$(call cluster_compact_flow,do-1_synth clean_floorplan floorplan)
	$(call cluster_compact_def,2_floorplan)
	grep '^cluster floorplan:' $(CLUSTER_C_FLOW)/logs/asap7/cluster/base/2_1_floorplan.log

$(CLUSTER_C_BUILD)/3_place.def: $(call content_stamp,$(CLUSTER_C_BUILD)/3_place,$(CLUSTER_C_PLACE_INPUTS),$(LAYOUT_STAMP))
	$(call cluster_compact_flow,clean_place place)
	$(call cluster_compact_def,3_place)

$(CLUSTER_C_BUILD)/4_cts.def: $(call content_stamp,$(CLUSTER_C_BUILD)/4_cts,$(CLUSTER_C_CTS_INPUTS),$(LAYOUT_STAMP))
	$(call cluster_compact_flow,clean_cts cts)
	$(call cluster_compact_def,4_cts)

$(CLUSTER_C_BUILD)/5_route.def: $(call content_stamp,$(CLUSTER_C_BUILD)/5_route,$(CLUSTER_C_ROUTE_INPUTS),$(LAYOUT_STAMP))
	$(call cluster_compact_flow,clean_route route)
	$(call cluster_compact_def,5_route)

$(CLUSTER_C_BUILD)/6_final.def: $(call content_stamp,$(CLUSTER_C_BUILD)/6_final,$(CLUSTER_C_FINAL_INPUTS),$(LAYOUT_STAMP))
	$(call cluster_compact_flow,clean_finish finish)
	$(call cluster_compact_def,6_final)
	cp $(CLUSTER_C_RESULTS)/6_final.gds $(CLUSTER_C_RESULTS)/6_final.v $(CLUSTER_C_BUILD)/

# timing at the slow corner with estimated parasitics, and a picture of one stage
CLUSTER_C_REPORT_STAGE = 3_place

cluster-compact-report: $(CLUSTER_C_BUILD)/$(CLUSTER_C_REPORT_STAGE).def
	CLUSTER_TILE_SLOW_LIB=$(CLUSTER_C_TILE)/cgra_tile_SS.lib STAGE_DB=$(CLUSTER_C_RESULTS)/$(CLUSTER_C_REPORT_STAGE).odb \
		STAGE_SDC=$(CLUSTER_SDC) REPORT=$(CLUSTER_C_BUILD)/$(CLUSTER_C_REPORT_STAGE)_timing.txt \
		$(if $(filter 2_% 3_%,$(CLUSTER_C_REPORT_STAGE)),,CLOCK_TREE_BUILT=1) \
		$(call layout_script,flow/cluster/report.tcl,$(CLUSTER_C_BUILD)/$(CLUSTER_C_REPORT_STAGE)_report.log)
	head -3 $(CLUSTER_C_BUILD)/$(CLUSTER_C_REPORT_STAGE)_timing.txt

cluster-compact-picture: $(CLUSTER_C_BUILD)/$(CLUSTER_C_REPORT_STAGE).def
	QT_QPA_PLATFORM=offscreen CLUSTER_TILE_LEF=$(CLUSTER_C_TILE)/cgra_tile.lef \
		DEF_FILE=$(CLUSTER_C_BUILD)/$(CLUSTER_C_REPORT_STAGE).def IMAGE=$(CLUSTER_C_BUILD)/$(CLUSTER_C_REPORT_STAGE).png \
		openroad -no_init -no_splash -threads 4 -exit flow/cluster/picture.tcl \
		> $(CLUSTER_C_BUILD)/$(CLUSTER_C_REPORT_STAGE)_picture.log 2>&1

# bump feed points at both phases of a 50 um step, for the sign-off configurations
cluster-compact-bumps: $(CLUSTER_C_BUILD)/2_floorplan.def
	for phase in 0 1; do \
		BUMP_PHASE=$$phase ODB_FILE=$(CLUSTER_C_RESULTS)/2_floorplan.odb \
		SOURCES_FILE=$(CLUSTER_C_BUILD)/power_sources_$$phase.toml \
		$(call layout_script,flow/cluster/bumps.tcl,$(CLUSTER_C_BUILD)/bumps_$$phase.log) || exit 1; \
		cat $(CLUSTER_C_BUILD)/power_sources_$$phase.toml; \
	done

# band rows, straps, the clock multiplexers' region and the tile grid, on a stage's DEF
CLUSTER_C_BANDS_STAGE = 2_floorplan

cluster-compact-bands: $(CLUSTER_C_BUILD)/$(CLUSTER_C_BANDS_STAGE).def
	mkdir -p $(CHECKS_BUILD)/bands
	CHECK_DEF=$< CHECK_LEFS="$(CHECK_LEFS) $(CLUSTER_C_TILE)/cgra_tile.lef" \
		$(CHECK_OPENROAD) scripts/cluster_bands.tcl > $(CHECKS_BUILD)/bands/compact_$(CLUSTER_C_BANDS_STAGE).log 2>&1; \
		status=$$?; $(call check_log,$(CHECKS_BUILD)/bands/compact_$(CLUSTER_C_BANDS_STAGE).log); exit $$status

# sign-off
cluster-compact-early: $(CLUSTER_C_BUILD)/3_place.def
	signoff run signoff/cluster_compact.toml -j $(SIGNOFF_CORES) --early $(CLUSTER_C_BUILD)/3_place.def \
		--out $(SIGNOFF_RUNS)/cluster-compact-early

cluster-compact-signoff: $(CLUSTER_C_BUILD)/6_final.def
	signoff run signoff/cluster_compact.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

clean-cluster-compact:
	rm -rf $(CLUSTER_C_BUILD)

# the project's own checks on the compact cluster with the compact tile
TILE_C_SIGNOFF = build/signoff/tile_compact
CLUSTER_C_SIGNOFF = build/signoff/cluster_compact
COMPACT_CHECKS_BUILD = build/checks/compact
COMPACT_CHECKS = check-chains check-shift check-vt-share check-hold-buffers check-clock-figures check-flat-timing \
	check-hold-difference check-reset-x check-reset-x-netlist check-timer-inputs
COMPACT_CHECK_SETTINGS = CHECKS_BUILD=$(COMPACT_CHECKS_BUILD) \
	CHECK_TILE_FLOORPLAN=$(TILE_C_BUILD)/2_floorplan.def CHECK_TILE_PLACED=$(TILE_C_BUILD)/3_place.def \
	CHECK_CLUSTER_PLACED=$(CLUSTER_C_BUILD)/3_place.def \
	CHECK_TILE_FINAL=$(TILE_C_BUILD)/6_final.def CHECK_TILE_NETLIST=$(TILE_C_SIGNOFF)/layout/final.v \
	CHECK_TILE_SPEF=$(TILE_C_SIGNOFF)/parasitics/SS.spef CHECK_TILE_CHAINS=$(TILE_C_BUILD)/scan_chains.tsv \
	CLUSTER_TILE_LEF=$(TILE_C_BUILD)/cgra_tile.lef CLUSTER_TILE_SLOW_LIB=$(TILE_C_BUILD)/cgra_tile_SS.lib \
	CHECK_CLUSTER_FINAL=$(CLUSTER_C_BUILD)/6_final.def CHECK_CLUSTER_NETLIST=$(CLUSTER_C_SIGNOFF)/layout/final.v \
	CHECK_CLUSTER_SPEF=$(CLUSTER_C_SIGNOFF)/parasitics/SS.spef CHECK_CLUSTER_CHAINS=$(CLUSTER_C_BUILD)/scan_chains.tsv \
	CHECK_CLUSTER_RTL="$(ECO1_CHECK_RTL)" CHECK_TIMER_INPUTS=$(CHECK_INPUTS_ALONE_HOOK) CHECK_TILE_SDC_NAME=tile_low_power

.PHONY: compact-checks check-floorplan-compact compact-flat-boundary tile-compact-gate-enables

compact-checks: eco1-sources
	$(MAKE) --no-print-directory --keep-going $(COMPACT_CHECKS) $(COMPACT_CHECK_SETTINGS)

# the floorplan and scan check on both placed levels, and the bands' floors on the cluster's floorplan
check-floorplan-compact:
	$(MAKE) --no-print-directory --keep-going check-floorplan-tile check-floorplan-cluster cluster-compact-bands \
		$(COMPACT_CHECK_SETTINGS)

# the worst flat paths across the tile boundaries by class, against release 1.3's
compact-flat-boundary:
	$(MAKE) --no-print-directory flat-boundary $(COMPACT_CHECK_SETTINGS)

# enable paths at the clock gates, as for the low-power tile
tile-compact-gate-enables:
	$(MAKE) --no-print-directory tile-low-power-gate-enables CHECKS_BUILD=$(COMPACT_CHECKS_BUILD) \
		GATE_TILE_BUILD=$(TILE_C_BUILD) GATE_TILE_SIGNOFF=$(TILE_C_SIGNOFF)

# IR at both bump phases of a 50 um step, on the FIR and the shift workloads
# The whole sign-off run judges the FIR workload at phase 0. Phase 1 has a configuration of its own, and each
# shift-workload run counts each tile at the compact tile's own shift run's power.
COMPACT_IR_RUNS = $(SIGNOFF_RUNS)/compact-ir

.PHONY: compact-ir-phases tile-compact-shift-ir

tile-compact-shift-ir:
	signoff run signoff/tile_compact.toml -j $(SIGNOFF_CORES) --only power,ir $(SHIFT_IR_SETTINGS) \
		--out $(COMPACT_IR_RUNS)/tile-shift

compact-ir-phases: tile-compact-shift-ir
	mkdir -p $(COMPACT_IR_RUNS)
	status=0; \
	signoff run signoff/cluster_compact_phase_1.toml -j $(SIGNOFF_CORES) --only power,ir \
		--out $(COMPACT_IR_RUNS)/cluster-fir-phase-1 > $(COMPACT_IR_RUNS)/cluster-fir-phase-1.log 2>&1 || status=1; \
	tail -3 $(COMPACT_IR_RUNS)/cluster-fir-phase-1.log; \
	for phase in 0 1; do \
		config=signoff/cluster_compact$$(test $$phase = 0 || echo _phase_$$phase).toml; \
		python3 -B scripts/shift_power_config.py $(COMPACT_IR_RUNS)/tile-shift --workload $(SHIFT_IR_WORKLOAD) \
			--layout $(TILE_C_BUILD)/6_final.def --include $$config --name cluster_compact --macro cgra_tile \
			--output $(COMPACT_IR_RUNS)/cluster-shift-phase-$$phase.toml || { status=1; continue; }; \
		signoff run $(COMPACT_IR_RUNS)/cluster-shift-phase-$$phase.toml -j $(SIGNOFF_CORES) --only power,ir \
			$(SHIFT_IR_SETTINGS) --out $(COMPACT_IR_RUNS)/cluster-shift-phase-$$phase \
			> $(COMPACT_IR_RUNS)/cluster-shift-phase-$$phase.log 2>&1 || status=1; \
		tail -3 $(COMPACT_IR_RUNS)/cluster-shift-phase-$$phase.log; \
	done; \
	exit $$status

# drop maps of release 2.0 at both phases, and the worst drop in each band of the cluster against its share of
# the IR limit
CLUSTER_IR_LIMIT_PERCENT = 1.8
.PHONY: compact-drop-maps

compact-drop-maps:
	$(MAKE) --no-print-directory drop-maps DROP_MAP_RUNS="tile_compact_fir:$(TILE_C_SIGNOFF):0.54 \
		cluster_compact_fir_phase_0:$(CLUSTER_C_SIGNOFF):1.35 \
		cluster_compact_fir_phase_1:$(COMPACT_IR_RUNS)/cluster-fir-phase-1:1.35 \
		tile_compact_shift:$(COMPACT_IR_RUNS)/tile-shift:0.54 \
		cluster_compact_shift_phase_0:$(COMPACT_IR_RUNS)/cluster-shift-phase-0:1.35 \
		cluster_compact_shift_phase_1:$(COMPACT_IR_RUNS)/cluster-shift-phase-1:1.35"
	status=0; \
	for run in fir_phase_0:$(CLUSTER_C_SIGNOFF) fir_phase_1:$(COMPACT_IR_RUNS)/cluster-fir-phase-1 \
			shift_phase_0:$(COMPACT_IR_RUNS)/cluster-shift-phase-0 shift_phase_1:$(COMPACT_IR_RUNS)/cluster-shift-phase-1; do \
		$(CHECK_PYTHON) scripts/band_drop.py $${run#*:} --def $(CLUSTER_C_BUILD)/6_final.def --tile-size 68.58 68.58 \
			--limit-percent $(CLUSTER_IR_LIMIT_PERCENT) --name cluster_compact_$${run%%:*} || status=1; \
	done; \
	exit $$status

# the bump map of the release, as placed
.PHONY: compact-bump-map

compact-bump-map: $(CLUSTER_C_BUILD)/6_final.def
	cd scripts && $(CHECK_PYTHON) bump_map.py --def ../$(CLUSTER_C_BUILD)/6_final.def --tile-size 68.58 68.58 \
		--config ../signoff/cluster_compact.toml --pitch $(BUMP_PITCH_UM) --pad $(BUMP_PAD_UM) \
		--title "Release 2.0 cluster, 329.94 x 157.68 um: bumps as placed (phase 0), 16 um pads, feed points on the M9 straps" \
		--output ../runs/cluster_compact_bumps.svg

# DRC on more of each die than the sign-off run's draw, one seed at a time, each into its own folder
COMPACT_DRC_SEEDS = 11 12 13
COMPACT_CLUSTER_DRC_SEEDS = 11 12 13 14 15 16 17 18 19 20 21 22

.PHONY: compact-drc-seeds compact-drc-windows

compact-drc-seeds:
	mkdir -p $(DRC_RUNS)
	status=0; \
	for seed in $(COMPACT_DRC_SEEDS); do \
		signoff run signoff/tile_compact.toml -j $(SIGNOFF_CORES) --only drc --seed $$seed \
			--out $(DRC_RUNS)/tile_compact_$$seed > $(DRC_RUNS)/tile_compact_$$seed.log 2>&1 || status=1; \
		tail -1 $(DRC_RUNS)/tile_compact_$$seed.log; \
	done; \
	for seed in $(COMPACT_CLUSTER_DRC_SEEDS); do \
		signoff run signoff/cluster_compact.toml -j $(SIGNOFF_CORES) --only drc --seed $$seed \
			--out $(DRC_RUNS)/cluster_compact_$$seed > $(DRC_RUNS)/cluster_compact_$$seed.log 2>&1 || status=1; \
		tail -1 $(DRC_RUNS)/cluster_compact_$$seed.log; \
	done; \
	exit $$status

# The windows that no draw reached are listed with what lies under them, their cells and their metal density.
compact-drc-windows:
	$(CHECK_PYTHON) scripts/drc_windows.py --die 68.58 68.58 --windows 49 --def $(TILE_C_BUILD)/6_final.def \
		--gds $(TILE_C_BUILD)/6_final.gds sign-off=$(TILE_C_SIGNOFF)/drc \
		$(foreach seed,$(COMPACT_DRC_SEEDS),seed-$(seed)=$(DRC_RUNS)/tile_compact_$(seed)/drc)
	$(CHECK_PYTHON) scripts/drc_windows.py --die 329.94 157.68 --windows 528 --def $(CLUSTER_C_BUILD)/6_final.def \
		--gds $(CLUSTER_C_BUILD)/6_final.gds --block cgra_tile 68.58 68.58 sign-off=$(CLUSTER_C_SIGNOFF)/drc \
		$(foreach seed,$(COMPACT_CLUSTER_DRC_SEEDS),seed-$(seed)=$(DRC_RUNS)/cluster_compact_$(seed)/drc)
