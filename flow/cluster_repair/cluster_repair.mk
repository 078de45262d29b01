# release 2.1.1 cluster: the repair
# Release 2.1's cluster laid out again from its patched sources with the repair's patch on top, around release 2.1's
# tile, with release 2.1's hooks and the repair's constraints. Build folder and settings are its own, so that the
# released clusters do not rebuild.
CLUSTER_R_BUILD = build/cluster_repair
CLUSTER_R_SOURCES = $(CLUSTER_R_BUILD)/src
CLUSTER_R_FLOW = $(CLUSTER_R_BUILD)/orfs
CLUSTER_R_RESULTS = $(CLUSTER_R_FLOW)/results/asap7/cluster/base
CLUSTER_R_SIGNOFF = build/signoff/cluster_repair
CLUSTER_R_CONFIG = flow/cluster_repair/config.mk
CLUSTER_R_FLOW_SDC = constraints/cluster_repair_flow.sdc
# CLUSTER_R_REPAIR_PATCH= on the command line gives release 2.1's sources, for trying the flow alone.
CLUSTER_R_REPAIR_PATCH ?= eco/repair.patch
CLUSTER_R_PATCHES = $(ECO1_PATCH) eco/revision.patch $(CLUSTER_R_REPAIR_PATCH)
CLUSTER_R_RTL = $(CLUSTER_R_SOURCES)/rtl/cgra_pkg.sv \
	$(sort $(filter-out %/cgra_pkg.sv,$(CLUSTER_RTL:rtl/%=$(CLUSTER_R_SOURCES)/rtl/%)) $(CLUSTER_R_SOURCES)/rtl/revision_cells.sv)
CLUSTER_R_BENCH = $(wildcard tb/*.sv)

# the 2.1 tile's views
CLUSTER_R_TILE ?= build/tile_spares
export CLUSTER_R_TILE
CLUSTER_R_TILE_VIEWS = $(CLUSTER_R_TILE)/cgra_tile.lef $(foreach corner,SS TT FF,$(CLUSTER_R_TILE)/cgra_tile_$(corner).lib)
CLUSTER_R_TILE_SIGNOFF = build/signoff/$(notdir $(CLUSTER_R_TILE))
CLUSTER_R_SIGNOFF_VARS = -D tile_views=$(CLUSTER_R_TILE) -D tile_report=$(CLUSTER_R_TILE_SIGNOFF)/report.json

# Layout runs take eight threads; the flow's own setting comes later on its command line and wins.
CLUSTER_R_THREADS = 8

.PHONY: cluster-repair-sources cluster-repair-synth cluster-repair-floorplan cluster-repair-place cluster-repair-cts \
	cluster-repair-route cluster-repair-final cluster-repair-report cluster-repair-picture cluster-repair-bumps \
	cluster-repair-bands cluster-repair-bench cluster-repair-placed-equiv cluster-repair-early cluster-repair-signoff \
	cluster-repair-phase-1 check-reset-bounds try-reset-bounds-bad clean-cluster-repair

# patched copy of the sources: ECO 1, the revision cells, then the repair
cluster-repair-sources: $(CLUSTER_R_SOURCES)/applied

$(CLUSTER_R_SOURCES)/applied: $(call content_stamp,$(CLUSTER_R_BUILD)/sources,$(CLUSTER_RTL) $(CLUSTER_R_BENCH) $(CLUSTER_R_PATCHES),)
	rm -rf $(CLUSTER_R_SOURCES)
	mkdir -p $(CLUSTER_R_SOURCES)
	cp -r rtl tb $(CLUSTER_R_SOURCES)/
	for patch in $(CLUSTER_R_PATCHES); do \
		patch -p1 --no-backup-if-mismatch -d $(CLUSTER_R_SOURCES) < $$patch || exit 1; \
	done > $(CLUSTER_R_BUILD)/patch.log
	cat $(CLUSTER_R_BUILD)/patch.log
	touch $@

$(CLUSTER_R_RTL): $(CLUSTER_R_SOURCES)/applied ;

# the locked bench on the patched copy
cluster-repair-bench: cluster-repair-sources
	signoff run signoff/cluster_repair.toml -j $(SIGNOFF_CORES) $(CLUSTER_R_SIGNOFF_VARS) --only lock,design,bench \
		--out $(SIGNOFF_RUNS)/cluster-repair-bench

# synthesis of the patched sources, with the revision cells kept
cluster-repair-synth: $(CLUSTER_R_BUILD)/synth.v

CLUSTER_R_SYNTH_INPUTS = $(CLUSTER_R_RTL) $(CLUSTER_R_FLOW_SDC) tools/cluster_spares_synth.tcl $(CLUSTER_R_TILE)/cgra_tile_SS.lib

$(CLUSTER_R_BUILD)/synth.v: $(call content_stamp,$(CLUSTER_R_BUILD)/synth,$(CLUSTER_R_SYNTH_INPUTS),$(SYNTH_STAMP))
	$(call synthesize_cluster_spares,$(CLUSTER_R_FLOW_SDC),$(CLUSTER_R_BUILD),$(CLUSTER_R_TILE)/cgra_tile_SS.lib,$(CLUSTER_R_RTL))
	test $$(grep -c '^ *TIE[HL][IO]x1_ASAP7_75t_R .u_ring_controller.u_ring_core.u_revision_cells.u_bit_[0-3]_\(high\|low\) ' $@) -eq 8

$(CLUSTER_R_RESULTS)/1_2_yosys.v: $(CLUSTER_R_BUILD)/synth.v
	mkdir -p $(CLUSTER_R_RESULTS)
	cp $(CLUSTER_R_BUILD)/synth.v $@
	cp $(CLUSTER_R_FLOW_SDC) $(CLUSTER_R_RESULTS)/1_2_yosys.sdc

# layout stages, each kept as a database and a DEF
CLUSTER_R_HOOKS = $(addprefix flow/cluster_spares/,geometry.tcl pre_floorplan.tcl pins.tcl tiles.tcl spares.tcl post_cts.tcl)
CLUSTER_R_SCRIPTS = $(filter-out $(CLUSTER_SDC),$(CLUSTER_FLOW_SCRIPTS)) $(CLUSTER_R_FLOW_SDC) $(CLUSTER_R_CONFIG) \
	$(CLUSTER_R_HOOKS)
CLUSTER_R_FLOORPLAN_INPUTS = $(CLUSTER_R_RESULTS)/1_2_yosys.v $(CLUSTER_R_SCRIPTS) $(CLUSTER_R_TILE_VIEWS) \
	flow/cluster/write_def.tcl
CLUSTER_R_PLACE_INPUTS = $(CLUSTER_R_BUILD)/2_floorplan.def $(CLUSTER_R_SCRIPTS) flow/spares/groups.tcl
CLUSTER_R_CTS_INPUTS = $(CLUSTER_R_BUILD)/3_place.def $(CLUSTER_R_SCRIPTS) flow/cluster_spares/gated_clocks.tcl
CLUSTER_R_ROUTE_INPUTS = $(CLUSTER_R_BUILD)/4_cts.def $(CLUSTER_R_SCRIPTS)
CLUSTER_R_FINAL_INPUTS = $(CLUSTER_R_BUILD)/5_route.def $(CLUSTER_R_SCRIPTS) $(CLUSTER_R_TILE)/6_final.gds

cluster_repair_flow = $(call layout_flow,$(CLUSTER_R_CONFIG),$(CLUSTER_R_FLOW),$(CLUSTER_R_RESULTS),$(1) \
	NUM_CORES=$(CLUSTER_R_THREADS))
cluster_repair_def = ODB_FILE=$(CLUSTER_R_RESULTS)/$(1).odb DEF_FILE=$(CLUSTER_R_BUILD)/$(1).def \
	$(call layout_script,flow/cluster/write_def.tcl,$(CLUSTER_R_BUILD)/$(1)_def.log)

cluster-repair-floorplan: $(CLUSTER_R_BUILD)/2_floorplan.def

cluster-repair-place: $(CLUSTER_R_BUILD)/3_place.def

cluster-repair-cts: $(CLUSTER_R_BUILD)/4_cts.def

cluster-repair-route: $(CLUSTER_R_BUILD)/5_route.def

cluster-repair-final: $(CLUSTER_R_BUILD)/6_final.def

$(CLUSTER_R_BUILD)/2_floorplan.def: $(call content_stamp,$(CLUSTER_R_BUILD)/2_floorplan,$(CLUSTER_R_FLOORPLAN_INPUTS),$(LAYOUT_STAMP) $(CLUSTER_R_THREADS))
	$(call cluster_repair_flow,do-1_synth clean_floorplan floorplan)
	$(call cluster_repair_def,2_floorplan)
	grep '^cluster floorplan:' $(CLUSTER_R_FLOW)/logs/asap7/cluster/base/2_1_floorplan.log

$(CLUSTER_R_BUILD)/3_place.def: $(call content_stamp,$(CLUSTER_R_BUILD)/3_place,$(CLUSTER_R_PLACE_INPUTS),$(LAYOUT_STAMP) $(CLUSTER_R_THREADS))
	$(call cluster_repair_flow,clean_place place)
	$(call cluster_repair_def,3_3_place_gp)
	$(call cluster_repair_def,3_place)
	grep '^cluster spares:' $(CLUSTER_R_FLOW)/logs/asap7/cluster/base/3_3_place_gp.log

$(CLUSTER_R_BUILD)/4_cts.def: $(call content_stamp,$(CLUSTER_R_BUILD)/4_cts,$(CLUSTER_R_CTS_INPUTS),$(LAYOUT_STAMP) $(CLUSTER_R_THREADS))
	$(call cluster_repair_flow,clean_cts cts)
	$(call cluster_repair_def,4_cts)

$(CLUSTER_R_BUILD)/5_route.def: $(call content_stamp,$(CLUSTER_R_BUILD)/5_route,$(CLUSTER_R_ROUTE_INPUTS),$(LAYOUT_STAMP) $(CLUSTER_R_THREADS))
	$(call cluster_repair_flow,clean_route route)
	$(call cluster_repair_def,5_route)

$(CLUSTER_R_BUILD)/6_final.def: $(call content_stamp,$(CLUSTER_R_BUILD)/6_final,$(CLUSTER_R_FINAL_INPUTS),$(LAYOUT_STAMP) $(CLUSTER_R_THREADS))
	$(call cluster_repair_flow,clean_finish finish)
	$(call cluster_repair_def,6_final)
	cp $(CLUSTER_R_RESULTS)/6_final.gds $(CLUSTER_R_RESULTS)/6_final.v $(CLUSTER_R_BUILD)/

# timing at the slow corner with estimated parasitics, and a picture of one stage with the spare groups marked
CLUSTER_R_REPORT_STAGE = 3_place

cluster-repair-report: $(CLUSTER_R_BUILD)/$(CLUSTER_R_REPORT_STAGE).def
	CLUSTER_TILE_SLOW_LIB=$(CLUSTER_R_TILE)/cgra_tile_SS.lib STAGE_DB=$(CLUSTER_R_RESULTS)/$(CLUSTER_R_REPORT_STAGE).odb \
		STAGE_SDC=$(CLUSTER_R_FLOW_SDC) REPORT=$(CLUSTER_R_BUILD)/$(CLUSTER_R_REPORT_STAGE)_timing.txt \
		$(if $(filter 2_% 3_%,$(CLUSTER_R_REPORT_STAGE)),,CLOCK_TREE_BUILT=1) \
		$(call layout_script,flow/cluster/report.tcl,$(CLUSTER_R_BUILD)/$(CLUSTER_R_REPORT_STAGE)_report.log)
	head -3 $(CLUSTER_R_BUILD)/$(CLUSTER_R_REPORT_STAGE)_timing.txt

cluster-repair-picture: $(CLUSTER_R_BUILD)/$(CLUSTER_R_REPORT_STAGE).def
	QT_QPA_PLATFORM=offscreen CLUSTER_TILE_LEF=$(CLUSTER_R_TILE)/cgra_tile.lef \
		DEF_FILE=$(CLUSTER_R_BUILD)/$(CLUSTER_R_REPORT_STAGE).def IMAGE=$(CLUSTER_R_BUILD)/$(CLUSTER_R_REPORT_STAGE).png \
		openroad -no_init -no_splash -threads 1 -exit flow/cluster_spares/picture.tcl \
		> $(CLUSTER_R_BUILD)/$(CLUSTER_R_REPORT_STAGE)_picture.log 2>&1

# bump feed points at both phases, to hold the floorplan to release 2.0's bump map in the configurations
cluster-repair-bumps: $(CLUSTER_R_BUILD)/2_floorplan.def
	for phase in 0 1; do \
		BUMP_PHASE=$$phase ODB_FILE=$(CLUSTER_R_RESULTS)/2_floorplan.odb \
		SOURCES_FILE=$(CLUSTER_R_BUILD)/power_sources_$$phase.toml \
		$(call layout_script,flow/cluster/bumps.tcl,$(CLUSTER_R_BUILD)/bumps_$$phase.log) || exit 1; \
		cmp $(CLUSTER_R_BUILD)/power_sources_$$phase.toml build/cluster_compact/power_sources_$$phase.toml || exit 1; \
	done

# band rows, straps, the clock multiplexers' region and the tile grid, on a stage's DEF
CLUSTER_R_BANDS_STAGE = 2_floorplan

cluster-repair-bands: $(CLUSTER_R_BUILD)/$(CLUSTER_R_BANDS_STAGE).def
	CHECK_DEF=$< CHECK_LEFS="$(CHECK_LEFS) $(CLUSTER_R_TILE)/cgra_tile.lef" \
		$(CHECK_OPENROAD) scripts/cluster_bands.tcl > $(CLUSTER_R_BUILD)/bands_$(CLUSTER_R_BANDS_STAGE).log 2>&1; \
		status=$$?; $(call check_log,$(CLUSTER_R_BUILD)/bands_$(CLUSTER_R_BANDS_STAGE).log); exit $$status

# sign-off
# Before the first whole run, the placed netlist against the synthesized one and the RTL.
cluster-repair-placed-equiv: $(CLUSTER_R_BUILD)/3_place.def $(CLUSTER_R_BUILD)/synth.v
	signoff run signoff/cluster_repair.toml -j $(SIGNOFF_CORES) $(CLUSTER_R_SIGNOFF_VARS) -D stage=3_place \
		--only equiv,rtl --out $(SIGNOFF_RUNS)/cluster-repair-placed-equiv

cluster-repair-early: $(CLUSTER_R_BUILD)/3_place.def
	signoff run signoff/cluster_repair.toml -j $(SIGNOFF_CORES) $(CLUSTER_R_SIGNOFF_VARS) \
		--early $(CLUSTER_R_BUILD)/3_place.def --out $(SIGNOFF_RUNS)/cluster-repair-early

cluster-repair-signoff: $(CLUSTER_R_BUILD)/6_final.def $(CLUSTER_R_BUILD)/synth.v
	signoff run signoff/cluster_repair.toml -j $(SIGNOFF_CORES) $(CLUSTER_R_SIGNOFF_VARS) $(SIGNOFF_FLAGS)

# IR at the other bump phase of a 50 um step
cluster-repair-phase-1: $(CLUSTER_R_BUILD)/6_final.def
	signoff run signoff/cluster_repair_phase_1.toml -j $(SIGNOFF_CORES) $(CLUSTER_R_SIGNOFF_VARS) --only power,ir \
		--out $(SIGNOFF_RUNS)/cluster-repair-fir-phase-1

# reset bounds
# No path from a reset pin may be bounded or go without a hold check unless it ends where the constraints' reasons
# say: in func at the reset synchronizers' clear pins, the second stage of the core reset's ring copy and the first
# stages of the synchronizers after it on ring_clk and clk, and in the test modes at any register. Release 2.1's
# functional constraints on its own netlist, and a small case, must fail.
RESET_BOUNDS_BUILD = $(CLUSTER_R_BUILD)/reset_bounds
RESET_BOUNDS_STA = sta -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/reset_bound_ends.tcl
RESET_BOUNDS_LIBERTY = $(CLUSTER_R_TILE)/cgra_tile_SS.lib
RESET_ENDS_func = $(foreach synchronizer,core_reset_synchronizer ring_reset_synchronizer core_reset_ring_synchronizer,\
	u_test_controller.u_$(synchronizer).*/RESETN) u_test_controller.u_core_reset_ring_synchronizer.second_stage*/D \
	u_test_controller.u_core_reset_ring_view.first_stage*/D u_ring_controller.u_ring_core.u_ring_view_sync.first_stage*/D
RESET_ENDS_shift = registers
RESET_ENDS_capture = registers

check-reset-bounds: $(CLUSTER_R_BUILD)/synth.v
	mkdir -p $(RESET_BOUNDS_BUILD)
	$(foreach mode,func shift capture,\
		RESET_NETLIST=$< RESET_SDC=constraints/cluster_repair_$(mode).sdc RESET_LIBERTY=$(RESET_BOUNDS_LIBERTY) \
		RESET_ENDS='$(RESET_ENDS_$(mode))' $(RESET_BOUNDS_STA) > $(RESET_BOUNDS_BUILD)/repair_$(mode).log 2>&1; \
		status=$$?; grep '^reset bounds:' $(RESET_BOUNDS_BUILD)/repair_$(mode).log; test $$status -eq 0 || exit 1;)

try-reset-bounds-bad: build/cluster_spares/synth.v
	mkdir -p $(RESET_BOUNDS_BUILD)
	$(call expect_failure,reset_bounds,$(RESET_BOUNDS_BUILD)/case.log,FAIL rst_n to m0_axis_tvalid: bounded,\
		RESET_NETLIST=tests/cases/reset_bounds/cluster.v RESET_SDC=tests/cases/reset_bounds/func.sdc \
		RESET_LIBERTY=none RESET_ENDS='$(RESET_ENDS_func)' $(RESET_BOUNDS_STA))
	$(call expect_failure,reset_bounds,$(RESET_BOUNDS_BUILD)/release_2_1.log,FAIL rst_n to s0_axis_tready: bounded,\
		RESET_NETLIST=$< RESET_SDC=constraints/cluster_func.sdc RESET_LIBERTY=$(RESET_BOUNDS_LIBERTY) \
		RESET_ENDS='$(RESET_ENDS_func)' $(RESET_BOUNDS_STA))

clean-cluster-repair:
	rm -rf $(CLUSTER_R_BUILD)

# DRC on more of the die than the sign-off run's draw, one seed at a time, each into its own folder
CLUSTER_R_DRC_SEEDS = 11 12 13 14 15 16
CLUSTER_R_DRC_PARALLEL = 3

.PHONY: cluster-repair-drc-seeds cluster-repair-drc-windows

cluster-repair-drc-seeds:
	printf '%s\n' $(CLUSTER_R_DRC_SEEDS) | xargs -P $(CLUSTER_R_DRC_PARALLEL) -I {} sh -c \
		'signoff run signoff/cluster_repair.toml -j 2 $(CLUSTER_R_SIGNOFF_VARS) --only drc --seed {} \
			--out $(SIGNOFF_RUNS)/cluster-repair-drc-{} > $(CLUSTER_R_BUILD)/drc_seed_{}.log 2>&1; \
		status=$$?; tail -1 $(CLUSTER_R_BUILD)/drc_seed_{}.log; exit $$status'

cluster-repair-drc-windows:
	$(CHECK_PYTHON) scripts/drc_windows.py --die 329.94 157.68 --windows 528 --def $(CLUSTER_R_BUILD)/6_final.def \
		--gds $(CLUSTER_R_BUILD)/6_final.gds --block cgra_tile 68.58 68.58 sign-off=$(CLUSTER_R_SIGNOFF)/drc \
		$(foreach seed,$(CLUSTER_R_DRC_SEEDS),seed-$(seed)=$(SIGNOFF_RUNS)/cluster-repair-drc-$(seed)/drc)
