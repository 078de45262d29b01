# low-power tile
# The released tile's RTL, laid out from a netlist with inferred clock gates in the released tile's outline. Its
# build folder, synthesis script and flow settings are its own, so the released tile does not rebuild.
TILE_LP_BUILD = build/tile_low_power
TILE_LP_FLOW = $(TILE_LP_BUILD)/orfs
TILE_LP_RESULTS = $(TILE_LP_FLOW)/results/asap7/tile/base
TILE_LP_CONFIG = flow/tile_low_power/config.mk
TILE_LP_SYNTH_SDC = constraints/tile_synth_gating.sdc
TILE_LP_SDC = constraints/tile_func.sdc constraints/tile_gate_bound.sdc constraints/tile_low_power_func.sdc

.PHONY: tile-low-power-synth tile-low-power-floorplan tile-low-power-place tile-low-power-cts tile-low-power-route \
	tile-low-power-final tile-low-power-views tile-low-power-report tile-low-power-picture tile-low-power-signoff \
	tile-low-power-equivalence tile-low-power-early clean-tile-low-power

# synthesis
tile-low-power-synth: $(TILE_LP_BUILD)/synth.v

TILE_LP_SYNTH_INPUTS = $(TILE_RTL) constraints/tile_func.sdc $(TILE_LP_SYNTH_SDC) tools/synth_low_power.tcl

$(TILE_LP_BUILD)/synth.v: $(call content_stamp,$(TILE_LP_BUILD)/synth,$(TILE_LP_SYNTH_INPUTS),$(SYNTH_STAMP))
	$(call synthesize_low_power,cgra_tile,$(TILE_LP_SYNTH_SDC),$(TILE_LP_BUILD),$(TILE_RTL))

$(TILE_LP_RESULTS)/1_2_yosys.v: $(TILE_LP_BUILD)/synth.v
	mkdir -p $(TILE_LP_RESULTS)
	cp $(TILE_LP_BUILD)/synth.v $@
	cp constraints/tile_low_power_func.sdc $(TILE_LP_RESULTS)/1_2_yosys.sdc

# layout stages, each kept as a database and a DEF
TILE_LP_FLOORPLAN_INPUTS = $(TILE_LP_RESULTS)/1_2_yosys.v $(TILE_CONFIG) $(TILE_LP_CONFIG) $(TILE_LP_SDC) \
	$(addprefix flow/tile/,pins.tcl pdn.tcl scan_swap.tcl write_def.tcl) flow/tile_low_power/scan_swap.tcl \
	flow/scan/swap.tcl
TILE_LP_PLACE_INPUTS = $(TILE_LP_BUILD)/2_floorplan.def $(TILE_CONFIG) $(TILE_LP_CONFIG) flow/tile/scan_chains.tcl \
	flow/scan/stitch.tcl
TILE_LP_CTS_INPUTS = $(TILE_LP_BUILD)/3_place.def $(TILE_CONFIG) $(TILE_LP_CONFIG) flow/tile/post_cts.tcl \
	flow/tile_low_power/post_cts.tcl \
	flow/tile/strap_gates.tcl $(TILE_LP_SDC)
TILE_LP_ROUTE_INPUTS = $(TILE_LP_BUILD)/4_cts.def $(TILE_CONFIG) $(TILE_LP_CONFIG) flow/tile/route_eco.tcl \
	flow/tile_low_power/route_eco.tcl flow/tile_low_power/threshold_recovery.tcl $(TILE_LP_SDC)
TILE_LP_FINAL_INPUTS = $(TILE_LP_BUILD)/5_route.def $(TILE_CONFIG) $(TILE_LP_CONFIG)

tile_low_power_flow = $(call layout_flow,$(TILE_LP_CONFIG),$(TILE_LP_FLOW),$(TILE_LP_RESULTS),$(1),$(LAYOUT_DONT_USE_LOW_POWER))
tile_low_power_def = ODB_FILE=$(TILE_LP_RESULTS)/$(1).odb DEF_FILE=$(TILE_LP_BUILD)/$(1).def \
	$(call layout_script,flow/tile/write_def.tcl,$(TILE_LP_BUILD)/$(1)_def.log)

tile-low-power-floorplan: $(TILE_LP_BUILD)/2_floorplan.def

tile-low-power-place: $(TILE_LP_BUILD)/3_place.def

tile-low-power-cts: $(TILE_LP_BUILD)/4_cts.def

tile-low-power-route: $(TILE_LP_BUILD)/5_route.def

tile-low-power-final: $(TILE_LP_BUILD)/6_final.def

$(TILE_LP_BUILD)/2_floorplan.def: $(call content_stamp,$(TILE_LP_BUILD)/2_floorplan,$(TILE_LP_FLOORPLAN_INPUTS),$(LAYOUT_STAMP_LOW_POWER))
	$(call tile_low_power_flow,do-1_synth do-floorplan)
	$(call tile_low_power_def,2_floorplan)

$(TILE_LP_BUILD)/3_place.def: $(call content_stamp,$(TILE_LP_BUILD)/3_place,$(TILE_LP_PLACE_INPUTS),$(LAYOUT_STAMP_LOW_POWER))
	$(call tile_low_power_flow,do-place)
	$(call tile_low_power_def,3_place)

$(TILE_LP_BUILD)/4_cts.def: $(call content_stamp,$(TILE_LP_BUILD)/4_cts,$(TILE_LP_CTS_INPUTS),$(LAYOUT_STAMP_LOW_POWER))
	$(call tile_low_power_flow,do-cts)
	$(call tile_low_power_def,4_cts)

$(TILE_LP_BUILD)/5_route.def: $(call content_stamp,$(TILE_LP_BUILD)/5_route,$(TILE_LP_ROUTE_INPUTS),$(LAYOUT_STAMP_LOW_POWER))
	$(call tile_low_power_flow,do-route)
	$(call tile_low_power_def,5_route)

$(TILE_LP_BUILD)/6_final.def: $(call content_stamp,$(TILE_LP_BUILD)/6_final,$(TILE_LP_FINAL_INPUTS),$(LAYOUT_STAMP_LOW_POWER))
	$(call tile_low_power_flow,do-finish do-gds)
	cp $(TILE_LP_RESULTS)/6_final.def $(TILE_LP_RESULTS)/6_final.gds $(TILE_LP_RESULTS)/6_final.v $(TILE_LP_BUILD)/

# timing at the slow corner and a picture of one stage
TILE_LP_REPORT_STAGE = 3_place

tile-low-power-report: $(TILE_LP_BUILD)/$(TILE_LP_REPORT_STAGE).def
	STAGE_DB=$(TILE_LP_RESULTS)/$(TILE_LP_REPORT_STAGE).odb STAGE_SPEF=$(TILE_LP_RESULTS)/$(TILE_LP_REPORT_STAGE).spef \
		STAGE_SDC=constraints/tile_low_power_func.sdc REPORT=$(TILE_LP_BUILD)/$(TILE_LP_REPORT_STAGE)_timing.txt \
		$(if $(filter 2_% 3_%,$(TILE_LP_REPORT_STAGE)),,CLOCK_TREE_BUILT=1) \
		$(call layout_script,flow/tile/report.tcl,$(TILE_LP_BUILD)/$(TILE_LP_REPORT_STAGE)_report.log)
	head -2 $(TILE_LP_BUILD)/$(TILE_LP_REPORT_STAGE)_timing.txt

tile-low-power-picture: $(TILE_LP_BUILD)/$(TILE_LP_REPORT_STAGE).def
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(TILE_LP_BUILD)/$(TILE_LP_REPORT_STAGE).def \
		IMAGE=$(TILE_LP_BUILD)/$(TILE_LP_REPORT_STAGE).png \
		openroad -no_init -no_splash -threads 4 -exit flow/tile/picture.tcl \
		> $(TILE_LP_BUILD)/$(TILE_LP_REPORT_STAGE)_picture.log 2>&1

# timing views and abstract, one corner a session
# They are written by the variant's own script, which times every input of a gate alone, as sign-off does.
TILE_LP_VIEW_INPUTS = $(TILE_LP_BUILD)/6_final.def flow/tile_low_power/views.tcl $(LAYOUT_VIEW_HOOK) $(TILE_LP_SDC)

tile-low-power-views: $(TILE_LP_BUILD)/views.sdc

$(TILE_LP_BUILD)/views.sdc: $(call content_stamp,$(TILE_LP_BUILD)/views,$(TILE_LP_VIEW_INPUTS),$(LAYOUT_STAMP_LOW_POWER))
	sed '/set_driving_cell/d' constraints/tile_func.sdc > $@
	cat constraints/tile_gate_bound.sdc >> $@
	for corner in SS TT FF; do \
		TILE_SCAN_EN_FREE=1 VIEW_CORNER=$$corner STAGE_DB=$(TILE_LP_RESULTS)/6_final.odb \
		STAGE_SPEF=$(TILE_LP_RESULTS)/6_final.spef VIEW_SDC=$@ \
		VIEW_LIB=$(TILE_LP_BUILD)/cgra_tile_$$corner.lib VIEW_LEF=$(TILE_LP_BUILD)/cgra_tile.lef \
		VIEW_TIMER_HOOK=$(LAYOUT_VIEW_HOOK) \
		$(call layout_script,flow/tile_low_power/views.tcl,$(TILE_LP_BUILD)/views_$$corner.log) || exit 1; \
	done

# placed netlist against the RTL
tile-low-power-equivalence: $(TILE_LP_BUILD)/3_place.def
	STAGE_DB=$(TILE_LP_RESULTS)/3_place.odb NETLIST=$(TILE_LP_BUILD)/3_place.v \
		$(call layout_script,flow/tile/equivalence_netlist.tcl,$(TILE_LP_BUILD)/3_place_netlist.log)
	$(call equivalence_check,cgra_tile,$(TILE_LP_BUILD)/equivalence,$(TILE_RTL),$(TILE_LP_BUILD)/3_place.v,$(TILE_LP_BUILD)/stages)

# sign-off
tile-low-power-early: $(TILE_LP_BUILD)/3_place.def
	signoff run signoff/tile_low_power.toml -j $(SIGNOFF_CORES) --early $(TILE_LP_BUILD)/3_place.def \
		--out $(SIGNOFF_RUNS)/tile-low-power-early

tile-low-power-signoff: $(TILE_LP_BUILD)/6_final.def
	signoff run signoff/tile_low_power.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

clean-tile-low-power:
	rm -rf $(TILE_LP_BUILD)

# the cluster after ECO 1 with the low-power tile
# The cluster's layout stays as ECO 1 left it. Its DEF is copied unchanged, and its GDS is merged again with the
# low-power tile's GDS in place of the released tile's.
CLUSTER_LP_BUILD = build/cluster_low_power
CLUSTER_LP_FLOW = $(CLUSTER_LP_BUILD)/orfs
CLUSTER_LP_RESULTS = $(CLUSTER_LP_FLOW)/results/asap7/cluster/base
CLUSTER_LP_INPUTS = $(ECO1_BUILD)/6_final.def $(TILE_LP_BUILD)/6_final.def $(TILE_LP_BUILD)/views.sdc $(CLUSTER_CONFIG) \
	flow/tile_low_power/cluster_database.tcl

.PHONY: cluster-low-power-final cluster-low-power-signoff clean-cluster-low-power

cluster-low-power-final: $(CLUSTER_LP_BUILD)/6_final.def

$(CLUSTER_LP_BUILD)/6_final.def: $(call content_stamp,$(CLUSTER_LP_BUILD)/merge,$(CLUSTER_LP_INPUTS),$(LAYOUT_STAMP))
	rm -rf $(CLUSTER_LP_FLOW)
	mkdir -p $(CLUSTER_LP_RESULTS) $(CLUSTER_LP_FLOW)/logs/asap7/cluster/base
	cp $(ECO1_RESULTS)/1_2_yosys.v $(ECO1_RESULTS)/1_2_yosys.sdc $(ECO1_RESULTS)/6_final.def $(CLUSTER_LP_RESULTS)/
	$(call layout_flow,$(CLUSTER_CONFIG),$(CLUSTER_LP_FLOW),$(CLUSTER_LP_RESULTS),do-gds \
		CLUSTER_TILE_LEF=$(TILE_LP_BUILD)/cgra_tile.lef CLUSTER_TILE_GDS=$(TILE_LP_BUILD)/6_final.gds \
		CLUSTER_TILE_SLOW_LIB=$(TILE_LP_BUILD)/cgra_tile_SS.lib CLUSTER_TILE_FAST_LIB=$(TILE_LP_BUILD)/cgra_tile_FF.lib)
	cp $(CLUSTER_LP_RESULTS)/6_final.gds $(CLUSTER_LP_BUILD)/
	cp $(ECO1_BUILD)/6_final.def $(CLUSTER_LP_BUILD)/6_final.copy.def
	DEF_FILE=$(CLUSTER_LP_BUILD)/6_final.copy.def TILE_LEF=$(TILE_LP_BUILD)/cgra_tile.lef \
		ODB_FILE=$(CLUSTER_LP_BUILD)/6_final.odb \
		openroad -no_init -no_splash -threads $(LAYOUT_THREADS) -exit flow/tile_low_power/cluster_database.tcl \
		> $(CLUSTER_LP_BUILD)/database.log 2>&1
	mv $(CLUSTER_LP_BUILD)/6_final.copy.def $@

cluster-low-power-signoff: $(CLUSTER_LP_BUILD)/6_final.def $(ECO1_BUILD)/synth.v
	signoff run signoff/cluster_low_power.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

clean-cluster-low-power:
	rm -rf $(CLUSTER_LP_BUILD)

# clock insertion of the low-power tile against the released tile's
# The cluster's trees were balanced to the released tile's insertion, so the low-power tile's mean insertion must stay
# within 10 ps of it at SS and FF before the cluster is signed off with it. Both tiles are timed with their own
# flow's extraction.
TILE_LP_INSERTION = $(CHECKS_BUILD)/insertion
TILE_LP_INSERTION_TOLERANCE_PS = 10

.PHONY: tile-low-power-insertion

tile-low-power-insertion: $(TILE_BUILD)/6_final.def $(TILE_LP_BUILD)/6_final.def
	mkdir -p $(TILE_LP_INSERTION)
	for corner in ss ff; do \
		CLOCK_LEVEL=tile CLOCK_DEF=$(TILE_BUILD)/6_final.def CLOCK_SDC=constraints/tile_func.sdc \
			CLOCK_PLATFORM=$(CHECK_PLATFORM) CLOCK_SPEF=$(TILE_RESULTS)/6_final.spef CLOCK_CORNER=$$corner \
			$(CHECK_OPENROAD) scripts/clock_figures.tcl > $(TILE_LP_INSERTION)/released_$$corner.log 2>&1 || exit 1; \
		CLOCK_LEVEL=tile CLOCK_DEF=$(TILE_LP_BUILD)/6_final.def CLOCK_SDC=constraints/tile_func.sdc \
			CLOCK_PLATFORM=$(CHECK_PLATFORM) CLOCK_SPEF=$(TILE_LP_RESULTS)/6_final.spef CLOCK_CORNER=$$corner \
			$(CHECK_OPENROAD) scripts/clock_figures.tcl > $(TILE_LP_INSERTION)/low_power_$$corner.log 2>&1 || exit 1; \
	done
	$(CHECK_PYTHON) scripts/insertion_compare.py --tolerance-ps $(TILE_LP_INSERTION_TOLERANCE_PS) \
		$(foreach corner,ss ff,--corner $(corner) $(TILE_LP_INSERTION)/released_$(corner).log \
		$(TILE_LP_INSERTION)/low_power_$(corner).log) > $(TILE_LP_INSERTION)/comparison.txt; \
		status=$$?; cat $(TILE_LP_INSERTION)/comparison.txt; exit $$status

# enable paths at the clock gates, func and capture at SS
# A side input that reaches a gate's enable pin must meet the side-input bound there as at a register's data pin,
# and setup at every enable pin must hold, and every gate must take scan_en as its test enable. The bad cases read
# the tile's own constraints, which leave the gates out of the bound, and a copy of the layout with one gate's test
# enable left open.
TILE_LP_SIGNOFF = build/signoff/tile_low_power
TILE_LP_GATES = $(CHECKS_BUILD)/gate_enables
# the tile whose gates are checked: the low-power tile unless a caller names another
GATE_TILE_BUILD = $(TILE_LP_BUILD)
GATE_TILE_SIGNOFF = $(TILE_LP_SIGNOFF)
TILE_LP_GUARDED_PORTS = $(foreach side,n e s w,$(side)_in_data* $(side)_in_valid* $(side)_out_ready*)

.PHONY: tile-low-power-gate-enables try-gate-enables-bad

tile-low-power-gate-enables:
	mkdir -p $(TILE_LP_GATES)
	status=0; \
	for mode in func capture; do \
		GATE_DEF=$(GATE_TILE_BUILD)/6_final.def GATE_SPEF=$(GATE_TILE_SIGNOFF)/parasitics/SS.spef \
		GATE_SDC=constraints/tile_low_power_$$mode.sdc GATE_PLATFORM=$(CHECK_PLATFORM) GATE_MODE=$$mode \
		GATE_GUARDED_PORTS="$(TILE_LP_GUARDED_PORTS)" \
		$(CHECK_OPENROAD) scripts/gate_enables.tcl > $(TILE_LP_GATES)/$$mode.log 2>&1 || status=1; \
		grep '^gate_enables\|^FIGURE\|^Startpoint\|^Endpoint' $(TILE_LP_GATES)/$$mode.log; \
	done; \
	exit $$status

try-gate-enables-bad:
	mkdir -p $(CHECK_CASES)
	$(call expect_failure,gate_enables,$(CHECK_CASES)/gate_enables.log,reached from a guarded port without a bound,\
		GATE_DEF=$(TILE_LP_BUILD)/6_final.def GATE_SPEF=$(TILE_LP_SIGNOFF)/parasitics/SS.spef \
		GATE_SDC=constraints/tile_func.sdc GATE_PLATFORM=$(CHECK_PLATFORM) GATE_MODE=func \
		GATE_GUARDED_PORTS="$(TILE_LP_GUARDED_PORTS)" $(CHECK_OPENROAD) scripts/gate_enables.tcl)
	grep '^gate_enables' $(CHECK_CASES)/gate_enables.log
	sed 's/ ( clockgate\$$_1 SE )//' $(TILE_LP_BUILD)/6_final.def > $(CHECK_CASES)/gate_open_test_enable.def
	$(call expect_failure,gate_enables test enable,$(CHECK_CASES)/gate_test_enable.log,gates do not take scan_en,\
		GATE_DEF=$(CHECK_CASES)/gate_open_test_enable.def GATE_SPEF=$(TILE_LP_SIGNOFF)/parasitics/SS.spef \
		GATE_SDC=constraints/tile_low_power_func.sdc GATE_PLATFORM=$(CHECK_PLATFORM) GATE_MODE=func \
		GATE_GUARDED_PORTS="$(TILE_LP_GUARDED_PORTS)" $(CHECK_OPENROAD) scripts/gate_enables.tcl)
	grep '^gate_enables' $(CHECK_CASES)/gate_test_enable.log

# the project's own checks on the cluster after ECO 1 with the low-power tile
CLUSTER_LP_SIGNOFF = build/signoff/cluster_low_power
LOW_POWER_CHECKS_BUILD = build/checks/low_power
LOW_POWER_CHECKS = check-chains check-shift check-vt-share check-hold-buffers check-clock-figures check-flat-timing \
	check-hold-difference check-reset-x check-reset-x-netlist check-timer-inputs

.PHONY: low-power-checks check-floorplan-tile-low-power

low-power-checks: eco1-sources
	$(MAKE) --no-print-directory --keep-going $(LOW_POWER_CHECKS) CHECKS_BUILD=$(LOW_POWER_CHECKS_BUILD) \
		CHECK_TILE_FINAL=$(TILE_LP_BUILD)/6_final.def CHECK_TILE_NETLIST=$(TILE_LP_SIGNOFF)/layout/final.v \
		CHECK_TILE_SPEF=$(TILE_LP_SIGNOFF)/parasitics/SS.spef CHECK_TILE_CHAINS=$(TILE_LP_BUILD)/scan_chains.tsv \
		CLUSTER_TILE_LEF=$(TILE_LP_BUILD)/cgra_tile.lef CLUSTER_TILE_SLOW_LIB=$(TILE_LP_BUILD)/cgra_tile_SS.lib \
		CHECK_CLUSTER_FINAL=$(CLUSTER_LP_BUILD)/6_final.def CHECK_CLUSTER_NETLIST=$(CLUSTER_LP_SIGNOFF)/layout/final.v \
		CHECK_CLUSTER_SPEF=$(CLUSTER_LP_SIGNOFF)/parasitics/SS.spef CHECK_CLUSTER_RTL="$(ECO1_CHECK_RTL)" \
		CHECK_TIMER_INPUTS=$(CHECK_INPUTS_ALONE_HOOK) CHECK_TILE_SDC_NAME=tile_low_power

# The outline is kept, so the smaller netlist fills less of it than the floorplan check's band asks for.
check-floorplan-tile-low-power:
	$(MAKE) --no-print-directory check-floorplan-tile CHECKS_BUILD=$(LOW_POWER_CHECKS_BUILD) \
		CHECK_TILE_PLACED=$(TILE_LP_BUILD)/3_place.def CHECK_TILE_FLOORPLAN=$(TILE_LP_BUILD)/2_floorplan.def

# the shift workload's power and IR, with each tile at the low-power tile's own shift run's power
LOW_POWER_SHIFT_IR_CONFIG = $(SIGNOFF_RUNS)/cluster-low-power-shift-ir.toml

.PHONY: low-power-shift-ir tile-low-power-shift-ir cluster-low-power-shift-ir

low-power-shift-ir:
	$(MAKE) --no-print-directory tile-low-power-shift-ir; \
	tile=$$?; \
	$(MAKE) --no-print-directory cluster-low-power-shift-ir && test $$tile -eq 0

tile-low-power-shift-ir:
	signoff run signoff/tile_low_power.toml -j $(SIGNOFF_CORES) --only power,ir $(SHIFT_IR_SETTINGS) \
		--out $(SIGNOFF_RUNS)/tile-low-power-shift-ir

cluster-low-power-shift-ir:
	python3 -B scripts/shift_power_config.py $(SIGNOFF_RUNS)/tile-low-power-shift-ir --workload $(SHIFT_IR_WORKLOAD) \
		--layout $(TILE_LP_BUILD)/6_final.def --include signoff/cluster_low_power.toml --name cluster_low_power \
		--macro cgra_tile --output $(LOW_POWER_SHIFT_IR_CONFIG)
	signoff run $(LOW_POWER_SHIFT_IR_CONFIG) -j $(SIGNOFF_CORES) --only power,ir $(SHIFT_IR_SETTINGS) \
		--out $(SIGNOFF_RUNS)/cluster-low-power-shift-ir

# drop maps of release 1.3
.PHONY: low-power-drop-maps

low-power-drop-maps:
	$(MAKE) --no-print-directory drop-maps DROP_MAP_RUNS="tile_low_power_fir:$(TILE_LP_SIGNOFF):0.54 \
		cluster_low_power_fir:$(CLUSTER_LP_SIGNOFF):1.35 \
		tile_low_power_shift:$(SIGNOFF_RUNS)/tile-low-power-shift-ir:0.54 \
		cluster_low_power_shift:$(SIGNOFF_RUNS)/cluster-low-power-shift-ir:1.35"

# DRC on more of each die than one run's draw
# Each seed draws other windows; the runs go one at a time, each into its own folder.
# The cluster's draws cover less of its die each, so it takes more seeds.
DRC_SEEDS = 11 12 13
CLUSTER_DRC_SEEDS = 11 12 13 14 15 16 17 18 19 20
DRC_RUNS = build/drc-seeds

.PHONY: drc-seeds

drc-seeds:
	mkdir -p $(DRC_RUNS)
	status=0; \
	for seed in $(DRC_SEEDS); do \
		signoff run signoff/tile_low_power.toml -j $(SIGNOFF_CORES) --only drc --seed $$seed \
			--out $(DRC_RUNS)/tile_low_power_$$seed > $(DRC_RUNS)/tile_low_power_$$seed.log 2>&1 || status=1; \
	done; \
	for seed in $(CLUSTER_DRC_SEEDS); do \
		signoff run signoff/cluster_low_power.toml -j $(SIGNOFF_CORES) --only drc --seed $$seed \
			--out $(DRC_RUNS)/cluster_low_power_$$seed > $(DRC_RUNS)/cluster_low_power_$$seed.log 2>&1 || status=1; \
	done; \
	exit $$status

# the windows that the sign-off run and each seed drew, and their union
.PHONY: drc-windows

drc-windows:
	$(CHECK_PYTHON) scripts/drc_windows.py --die 70.74 70.74 --windows 64 sign-off=$(TILE_LP_SIGNOFF)/drc \
		$(foreach seed,$(DRC_SEEDS),seed-$(seed)=$(DRC_RUNS)/tile_low_power_$(seed)/drc)
	$(CHECK_PYTHON) scripts/drc_windows.py --die 346.36 164.16 --windows 595 sign-off=$(CLUSTER_LP_SIGNOFF)/drc \
		$(foreach seed,$(CLUSTER_DRC_SEEDS),seed-$(seed)=$(DRC_RUNS)/cluster_low_power_$(seed)/drc)
