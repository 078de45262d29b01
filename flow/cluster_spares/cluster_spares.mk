# release 2.1 cluster: spare groups and revision cells
# Release 2.0's compact cluster with ECO 1's and the revision cells' patches on a copy of the sources, laid out in
# release 2.0's outline around the 2.1 tile. Build folder, hooks and settings are its own, so that the released
# clusters do not rebuild.
CLUSTER_S_BUILD = build/cluster_spares
CLUSTER_S_SOURCES = $(CLUSTER_S_BUILD)/src
CLUSTER_S_FLOW = $(CLUSTER_S_BUILD)/orfs
CLUSTER_S_RESULTS = $(CLUSTER_S_FLOW)/results/asap7/cluster/base
CLUSTER_S_SIGNOFF = build/signoff/cluster_spares
CLUSTER_S_CONFIG = flow/cluster_spares/config.mk
CLUSTER_S_PATCHES = $(ECO1_PATCH) eco/revision.patch
CLUSTER_S_RTL = $(CLUSTER_S_SOURCES)/rtl/cgra_pkg.sv \
	$(sort $(filter-out %/cgra_pkg.sv,$(CLUSTER_RTL:rtl/%=$(CLUSTER_S_SOURCES)/rtl/%)) $(CLUSTER_S_SOURCES)/rtl/revision_cells.sv)
CLUSTER_S_BENCH = $(wildcard tb/*.sv)

# The 2.1 tile's views. Until they exist, CLUSTER_S_TILE=build/tile_compact on the command line gives release
# 2.0's tile for development; the release run takes the default.
CLUSTER_S_TILE ?= build/tile_spares
export CLUSTER_S_TILE
CLUSTER_S_TILE_VIEWS = $(CLUSTER_S_TILE)/cgra_tile.lef $(foreach corner,SS TT FF,$(CLUSTER_S_TILE)/cgra_tile_$(corner).lib)
CLUSTER_S_TILE_SIGNOFF = build/signoff/$(notdir $(CLUSTER_S_TILE))
CLUSTER_S_SIGNOFF_VARS = -D tile_views=$(CLUSTER_S_TILE) -D tile_report=$(CLUSTER_S_TILE_SIGNOFF)/report.json

.PHONY: cluster-spares-sources cluster-spares-synth cluster-spares-floorplan cluster-spares-place cluster-spares-cts \
	cluster-spares-route cluster-spares-final cluster-spares-report cluster-spares-picture cluster-spares-bumps \
	cluster-spares-bands cluster-spares-bench cluster-spares-placed-equiv cluster-spares-early cluster-spares-signoff \
	cluster-spares-phase-1 clean-cluster-spares

# patched copy of the sources: ECO 1, then the revision cells
cluster-spares-sources: $(CLUSTER_S_SOURCES)/applied

$(CLUSTER_S_SOURCES)/applied: $(call content_stamp,$(CLUSTER_S_BUILD)/sources,$(CLUSTER_RTL) $(CLUSTER_S_BENCH) $(CLUSTER_S_PATCHES),)
	rm -rf $(CLUSTER_S_SOURCES)
	mkdir -p $(CLUSTER_S_SOURCES)
	cp -r rtl tb $(CLUSTER_S_SOURCES)/
	for patch in $(CLUSTER_S_PATCHES); do \
		patch -p1 --no-backup-if-mismatch -d $(CLUSTER_S_SOURCES) < $$patch || exit 1; \
	done > $(CLUSTER_S_BUILD)/patch.log
	cat $(CLUSTER_S_BUILD)/patch.log
	touch $@

$(CLUSTER_S_RTL): $(CLUSTER_S_SOURCES)/applied ;

# the locked bench on the patched copy
cluster-spares-bench: cluster-spares-sources
	signoff run signoff/cluster_spares.toml -j $(SIGNOFF_CORES) $(CLUSTER_S_SIGNOFF_VARS) --only lock,design,bench \
		--out $(SIGNOFF_RUNS)/cluster-spares-bench

# synthesis of the patched sources, with the revision cells kept
cluster-spares-synth: $(CLUSTER_S_BUILD)/synth.v

CLUSTER_S_SYNTH_INPUTS = $(CLUSTER_S_RTL) $(CLUSTER_SDC) tools/cluster_spares_synth.tcl $(CLUSTER_S_TILE)/cgra_tile_SS.lib

$(CLUSTER_S_BUILD)/synth.v: $(call content_stamp,$(CLUSTER_S_BUILD)/synth,$(CLUSTER_S_SYNTH_INPUTS),$(SYNTH_STAMP))
	$(call synthesize_cluster_spares,$(CLUSTER_SDC),$(CLUSTER_S_BUILD),$(CLUSTER_S_TILE)/cgra_tile_SS.lib,$(CLUSTER_S_RTL))
	test $$(grep -c '^ *TIE[HL][IO]x1_ASAP7_75t_R .u_ring_controller.u_ring_core.u_revision_cells.u_bit_[0-3]_\(high\|low\) ' $@) -eq 8

$(CLUSTER_S_RESULTS)/1_2_yosys.v: $(CLUSTER_S_BUILD)/synth.v
	mkdir -p $(CLUSTER_S_RESULTS)
	cp $(CLUSTER_S_BUILD)/synth.v $@
	cp $(CLUSTER_SDC) $(CLUSTER_S_RESULTS)/1_2_yosys.sdc

# layout stages, each kept as a database and a DEF
CLUSTER_S_HOOKS = $(addprefix flow/cluster_spares/,geometry.tcl pre_floorplan.tcl pins.tcl tiles.tcl spares.tcl post_cts.tcl)
CLUSTER_S_SCRIPTS = $(CLUSTER_FLOW_SCRIPTS) $(CLUSTER_S_CONFIG) $(CLUSTER_S_HOOKS)
CLUSTER_S_FLOORPLAN_INPUTS = $(CLUSTER_S_RESULTS)/1_2_yosys.v $(CLUSTER_S_SCRIPTS) $(CLUSTER_S_TILE_VIEWS) \
	flow/cluster/write_def.tcl
CLUSTER_S_PLACE_INPUTS = $(CLUSTER_S_BUILD)/2_floorplan.def $(CLUSTER_S_SCRIPTS) flow/spares/groups.tcl
# The hold fix's hook joins the tree stage's inputs once it exists.
CLUSTER_S_CTS_INPUTS = $(CLUSTER_S_BUILD)/3_place.def $(CLUSTER_S_SCRIPTS) $(wildcard flow/cluster_spares/gated_clocks.tcl)
CLUSTER_S_ROUTE_INPUTS = $(CLUSTER_S_BUILD)/4_cts.def $(CLUSTER_S_SCRIPTS)
CLUSTER_S_FINAL_INPUTS = $(CLUSTER_S_BUILD)/5_route.def $(CLUSTER_S_SCRIPTS) $(CLUSTER_S_TILE)/6_final.gds

cluster_spares_flow = $(call layout_flow,$(CLUSTER_S_CONFIG),$(CLUSTER_S_FLOW),$(CLUSTER_S_RESULTS),$(1))
cluster_spares_def = ODB_FILE=$(CLUSTER_S_RESULTS)/$(1).odb DEF_FILE=$(CLUSTER_S_BUILD)/$(1).def \
	$(call layout_script,flow/cluster/write_def.tcl,$(CLUSTER_S_BUILD)/$(1)_def.log)

cluster-spares-floorplan: $(CLUSTER_S_BUILD)/2_floorplan.def

cluster-spares-place: $(CLUSTER_S_BUILD)/3_place.def

cluster-spares-cts: $(CLUSTER_S_BUILD)/4_cts.def

cluster-spares-route: $(CLUSTER_S_BUILD)/5_route.def

cluster-spares-final: $(CLUSTER_S_BUILD)/6_final.def

$(CLUSTER_S_BUILD)/2_floorplan.def: $(call content_stamp,$(CLUSTER_S_BUILD)/2_floorplan,$(CLUSTER_S_FLOORPLAN_INPUTS),$(LAYOUT_STAMP))
	$(call cluster_spares_flow,do-1_synth clean_floorplan floorplan)
	$(call cluster_spares_def,2_floorplan)
	grep '^cluster floorplan:' $(CLUSTER_S_FLOW)/logs/asap7/cluster/base/2_1_floorplan.log

$(CLUSTER_S_BUILD)/3_place.def: $(call content_stamp,$(CLUSTER_S_BUILD)/3_place,$(CLUSTER_S_PLACE_INPUTS),$(LAYOUT_STAMP))
	$(call cluster_spares_flow,clean_place place)
	$(call cluster_spares_def,3_3_place_gp)
	$(call cluster_spares_def,3_place)
	grep '^cluster spares:' $(CLUSTER_S_FLOW)/logs/asap7/cluster/base/3_3_place_gp.log

$(CLUSTER_S_BUILD)/4_cts.def: $(call content_stamp,$(CLUSTER_S_BUILD)/4_cts,$(CLUSTER_S_CTS_INPUTS),$(LAYOUT_STAMP))
	$(call cluster_spares_flow,clean_cts cts)
	$(call cluster_spares_def,4_cts)

$(CLUSTER_S_BUILD)/5_route.def: $(call content_stamp,$(CLUSTER_S_BUILD)/5_route,$(CLUSTER_S_ROUTE_INPUTS),$(LAYOUT_STAMP))
	$(call cluster_spares_flow,clean_route route)
	$(call cluster_spares_def,5_route)

$(CLUSTER_S_BUILD)/6_final.def: $(call content_stamp,$(CLUSTER_S_BUILD)/6_final,$(CLUSTER_S_FINAL_INPUTS),$(LAYOUT_STAMP))
	$(call cluster_spares_flow,clean_finish finish)
	$(call cluster_spares_def,6_final)
	cp $(CLUSTER_S_RESULTS)/6_final.gds $(CLUSTER_S_RESULTS)/6_final.v $(CLUSTER_S_BUILD)/

# timing at the slow corner with estimated parasitics, and a picture of one stage with the spare groups marked
CLUSTER_S_REPORT_STAGE = 3_place

cluster-spares-report: $(CLUSTER_S_BUILD)/$(CLUSTER_S_REPORT_STAGE).def
	CLUSTER_TILE_SLOW_LIB=$(CLUSTER_S_TILE)/cgra_tile_SS.lib STAGE_DB=$(CLUSTER_S_RESULTS)/$(CLUSTER_S_REPORT_STAGE).odb \
		STAGE_SDC=$(CLUSTER_SDC) REPORT=$(CLUSTER_S_BUILD)/$(CLUSTER_S_REPORT_STAGE)_timing.txt \
		$(if $(filter 2_% 3_%,$(CLUSTER_S_REPORT_STAGE)),,CLOCK_TREE_BUILT=1) \
		$(call layout_script,flow/cluster/report.tcl,$(CLUSTER_S_BUILD)/$(CLUSTER_S_REPORT_STAGE)_report.log)
	head -3 $(CLUSTER_S_BUILD)/$(CLUSTER_S_REPORT_STAGE)_timing.txt

cluster-spares-picture: $(CLUSTER_S_BUILD)/$(CLUSTER_S_REPORT_STAGE).def
	QT_QPA_PLATFORM=offscreen CLUSTER_TILE_LEF=$(CLUSTER_S_TILE)/cgra_tile.lef \
		DEF_FILE=$(CLUSTER_S_BUILD)/$(CLUSTER_S_REPORT_STAGE).def IMAGE=$(CLUSTER_S_BUILD)/$(CLUSTER_S_REPORT_STAGE).png \
		openroad -no_init -no_splash -threads 1 -exit flow/cluster_spares/picture.tcl \
		> $(CLUSTER_S_BUILD)/$(CLUSTER_S_REPORT_STAGE)_picture.log 2>&1

# bump feed points at both phases, to hold the floorplan to release 2.0's bump map in the configurations
cluster-spares-bumps: $(CLUSTER_S_BUILD)/2_floorplan.def
	for phase in 0 1; do \
		BUMP_PHASE=$$phase ODB_FILE=$(CLUSTER_S_RESULTS)/2_floorplan.odb \
		SOURCES_FILE=$(CLUSTER_S_BUILD)/power_sources_$$phase.toml \
		$(call layout_script,flow/cluster/bumps.tcl,$(CLUSTER_S_BUILD)/bumps_$$phase.log) || exit 1; \
		cmp $(CLUSTER_S_BUILD)/power_sources_$$phase.toml build/cluster_compact/power_sources_$$phase.toml || exit 1; \
	done

# band rows, straps, the clock multiplexers' region and the tile grid, on a stage's DEF
CLUSTER_S_BANDS_STAGE = 2_floorplan

cluster-spares-bands: $(CLUSTER_S_BUILD)/$(CLUSTER_S_BANDS_STAGE).def
	mkdir -p $(CHECKS_BUILD)/bands
	CHECK_DEF=$< CHECK_LEFS="$(CHECK_LEFS) $(CLUSTER_S_TILE)/cgra_tile.lef" \
		$(CHECK_OPENROAD) scripts/cluster_bands.tcl > $(CHECKS_BUILD)/bands/spares_$(CLUSTER_S_BANDS_STAGE).log 2>&1; \
		status=$$?; $(call check_log,$(CHECKS_BUILD)/bands/spares_$(CLUSTER_S_BANDS_STAGE).log); exit $$status

# sign-off
# Before the first whole run, the placed netlist with its spares against the synthesized one and the RTL.
cluster-spares-placed-equiv: $(CLUSTER_S_BUILD)/3_place.def $(CLUSTER_S_BUILD)/synth.v
	signoff run signoff/cluster_spares.toml -j $(SIGNOFF_CORES) $(CLUSTER_S_SIGNOFF_VARS) -D stage=3_place \
		--only equiv,rtl --out $(SIGNOFF_RUNS)/cluster-spares-placed-equiv

cluster-spares-early: $(CLUSTER_S_BUILD)/3_place.def
	signoff run signoff/cluster_spares.toml -j $(SIGNOFF_CORES) $(CLUSTER_S_SIGNOFF_VARS) \
		--early $(CLUSTER_S_BUILD)/3_place.def --out $(SIGNOFF_RUNS)/cluster-spares-early

cluster-spares-signoff: $(CLUSTER_S_BUILD)/6_final.def $(CLUSTER_S_BUILD)/synth.v
	signoff run signoff/cluster_spares.toml -j $(SIGNOFF_CORES) $(CLUSTER_S_SIGNOFF_VARS) $(SIGNOFF_FLAGS)

# IR at the other bump phase of a 50 um step
cluster-spares-phase-1: $(CLUSTER_S_BUILD)/6_final.def
	signoff run signoff/cluster_spares_phase_1.toml -j $(SIGNOFF_CORES) $(CLUSTER_S_SIGNOFF_VARS) --only power,ir \
		--out $(SIGNOFF_RUNS)/cluster-spares-fir-phase-1

# DRC on more of the die than the sign-off run's draw, release 2.0's seeds, each into its own folder
# Seeds run side by side, two threads each; CLUSTER_S_DRC_SEEDS picks some of them.
CLUSTER_S_DRC_SEEDS = 11 12 13 14 15 16 17 18 19 20 21 22
CLUSTER_S_DRC_PARALLEL = 3

.PHONY: cluster-spares-drc-seeds cluster-spares-drc-windows

cluster-spares-drc-seeds:
	printf '%s\n' $(CLUSTER_S_DRC_SEEDS) | xargs -P $(CLUSTER_S_DRC_PARALLEL) -I {} sh -c \
		'signoff run signoff/cluster_spares.toml -j 2 $(CLUSTER_S_SIGNOFF_VARS) --only drc --seed {} \
			--out $(SIGNOFF_RUNS)/cluster-spares-drc-{} > $(CLUSTER_S_BUILD)/drc_seed_{}.log 2>&1; \
		status=$$?; tail -1 $(CLUSTER_S_BUILD)/drc_seed_{}.log; exit $$status'

cluster-spares-drc-windows:
	$(CHECK_PYTHON) scripts/drc_windows.py --die 329.94 157.68 --windows 528 --def $(CLUSTER_S_BUILD)/6_final.def \
		--gds $(CLUSTER_S_BUILD)/6_final.gds --block cgra_tile 68.58 68.58 sign-off=$(CLUSTER_S_SIGNOFF)/drc \
		$(foreach seed,$(CLUSTER_S_DRC_SEEDS),seed-$(seed)=$(SIGNOFF_RUNS)/cluster-spares-drc-$(seed)/drc)

clean-cluster-spares:
	rm -rf $(CLUSTER_S_BUILD)

# metal-only trial, not released
# On a copy of the routed cluster, the revision goes to 2 by moving each changed bit to the other tie cell of its
# pair; the touched nets are routed again and the GDS written. The sources are a copy with the revision at 2.
CLUSTER_S_TRIAL_BUILD = build/cluster_spares_trial
CLUSTER_S_TRIAL_SOURCES = $(CLUSTER_S_TRIAL_BUILD)/src
CLUSTER_S_TRIAL_FLOW = $(CLUSTER_S_TRIAL_BUILD)/orfs
CLUSTER_S_TRIAL_RESULTS = $(CLUSTER_S_TRIAL_FLOW)/results/asap7/cluster/base
CLUSTER_S_TRIAL_PATCHES = $(CLUSTER_S_PATCHES) eco/revision_2.patch
CLUSTER_S_TRIAL_RTL = $(CLUSTER_S_RTL:$(CLUSTER_S_SOURCES)/%=$(CLUSTER_S_TRIAL_SOURCES)/%)
CLUSTER_S_TRIAL_REVISION = 2

.PHONY: cluster-spares-trial-sources cluster-spares-trial-synth cluster-spares-trial cluster-spares-trial-signoff

cluster-spares-trial-sources: $(CLUSTER_S_TRIAL_SOURCES)/applied

$(CLUSTER_S_TRIAL_SOURCES)/applied: $(call content_stamp,$(CLUSTER_S_TRIAL_BUILD)/sources,$(CLUSTER_RTL) $(CLUSTER_S_BENCH) $(CLUSTER_S_TRIAL_PATCHES),)
	rm -rf $(CLUSTER_S_TRIAL_SOURCES)
	mkdir -p $(CLUSTER_S_TRIAL_SOURCES)
	cp -r rtl tb $(CLUSTER_S_TRIAL_SOURCES)/
	for patch in $(CLUSTER_S_TRIAL_PATCHES); do \
		patch -p1 --no-backup-if-mismatch -d $(CLUSTER_S_TRIAL_SOURCES) < $$patch || exit 1; \
	done > $(CLUSTER_S_TRIAL_BUILD)/patch.log
	cat $(CLUSTER_S_TRIAL_BUILD)/patch.log
	touch $@

$(CLUSTER_S_TRIAL_RTL): $(CLUSTER_S_TRIAL_SOURCES)/applied ;

cluster-spares-trial-synth: $(CLUSTER_S_TRIAL_BUILD)/synth.v

CLUSTER_S_TRIAL_SYNTH_INPUTS = $(CLUSTER_S_TRIAL_RTL) $(CLUSTER_SDC) tools/cluster_spares_synth.tcl $(CLUSTER_S_TILE)/cgra_tile_SS.lib

$(CLUSTER_S_TRIAL_BUILD)/synth.v: $(call content_stamp,$(CLUSTER_S_TRIAL_BUILD)/synth,$(CLUSTER_S_TRIAL_SYNTH_INPUTS),$(SYNTH_STAMP))
	$(call synthesize_cluster_spares,$(CLUSTER_SDC),$(CLUSTER_S_TRIAL_BUILD),$(CLUSTER_S_TILE)/cgra_tile_SS.lib,$(CLUSTER_S_TRIAL_RTL))

# The script writes the fill stage's database of a flow of its own, whose final report and GDS merge then run as
# the cluster's do.
cluster-spares-trial: $(CLUSTER_S_TRIAL_BUILD)/6_final.def

CLUSTER_S_TRIAL_INPUTS = $(CLUSTER_S_BUILD)/6_final.def flow/cluster_spares/trial_revision.tcl $(CLUSTER_S_SCRIPTS) \
	$(CLUSTER_S_TILE)/6_final.gds

$(CLUSTER_S_TRIAL_BUILD)/6_final.def: $(call content_stamp,$(CLUSTER_S_TRIAL_BUILD)/trial,$(CLUSTER_S_TRIAL_INPUTS),$(LAYOUT_STAMP) $(CLUSTER_S_TRIAL_REVISION))
	rm -rf $(CLUSTER_S_TRIAL_FLOW)
	mkdir -p $(CLUSTER_S_TRIAL_RESULTS)
	cp $(CLUSTER_S_RESULTS)/1_2_yosys.v $(CLUSTER_S_RESULTS)/1_2_yosys.sdc $(CLUSTER_S_TRIAL_RESULTS)/
	cp $(CLUSTER_S_RESULTS)/6_final.odb $(CLUSTER_S_TRIAL_RESULTS)/6_start.odb
	cp $(CLUSTER_S_RESULTS)/6_final.sdc $(CLUSTER_S_TRIAL_RESULTS)/6_start.sdc
	TRIAL_REVISION=$(CLUSTER_S_TRIAL_REVISION) $(call layout_flow,$(CLUSTER_S_CONFIG),$(CLUSTER_S_TRIAL_FLOW),$(CLUSTER_S_TRIAL_RESULTS),run \
		RUN_SCRIPT=flow/cluster_spares/trial_revision.tcl RUN_LOG_NAME_STEM=6_0_trial_revision)
	$(call layout_flow,$(CLUSTER_S_CONFIG),$(CLUSTER_S_TRIAL_FLOW),$(CLUSTER_S_TRIAL_RESULTS),do-6_report do-gds)
	ODB_FILE=$(CLUSTER_S_TRIAL_RESULTS)/6_final.odb DEF_FILE=$@ \
		$(call layout_script,flow/cluster/write_def.tcl,$(CLUSTER_S_TRIAL_BUILD)/6_final_def.log)
	cp $(CLUSTER_S_TRIAL_RESULTS)/6_final.gds $(CLUSTER_S_TRIAL_RESULTS)/6_final.v $(CLUSTER_S_TRIAL_BUILD)/
	grep '^trial revision:' $(CLUSTER_S_TRIAL_FLOW)/logs/asap7/cluster/base/6_0_trial_revision.log

cluster-spares-trial-signoff: $(CLUSTER_S_TRIAL_BUILD)/6_final.def $(CLUSTER_S_TRIAL_BUILD)/synth.v
	signoff run signoff/cluster_spares_trial.toml -j $(SIGNOFF_CORES) $(CLUSTER_S_SIGNOFF_VARS) \
		--only frozen,routing,drc,lvs,slack,rtl --out $(SIGNOFF_RUNS)/cluster-spares-trial
