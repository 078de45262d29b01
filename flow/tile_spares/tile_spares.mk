# tile with spare groups
# The compact tile in its outline, with 36 spare groups placed and fixed after global placement. Build folder and
# flow settings are its own, so no released tile rebuilds.
TILE_S_BUILD = build/tile_spares
TILE_S_FLOW = $(TILE_S_BUILD)/orfs
TILE_S_RESULTS = $(TILE_S_FLOW)/results/asap7/tile/base
TILE_S_CONFIG = flow/tile_spares/config.mk
TILE_S_SIGNOFF = build/signoff/tile_spares
TILE_S_SITES = flow/tile_spares/spare_sites.tsv

.PHONY: tile-spares-sites tile-spares-floorplan tile-spares-place tile-spares-cts tile-spares-route tile-spares-final \
	tile-spares-views tile-spares-report tile-spares-picture tile-spares-stages tile-spares-equivalence \
	tile-spares-early tile-spares-signoff tile-spares-trial tile-spares-trial-signoff \
	tile-spares-drc-seeds tile-spares-drc-windows clean-tile-spares

# group sites
# The sites are committed. They are generated from the compact tile's core and from its global route's congestion
# report, which this rule reads where the compact tile's run left it.
tile-spares-sites:
	python3 flow/tile_spares/spare_sites.py $(TILE_C_BUILD)/6_final.def \
		$(TILE_C_FLOW)/reports/asap7/tile/base/congestion.rpt $(TILE_S_SITES)

$(TILE_S_RESULTS)/1_2_yosys.v: $(TILE_LP_BUILD)/synth.v
	mkdir -p $(TILE_S_RESULTS)
	cp $(TILE_LP_BUILD)/synth.v $@
	cp constraints/tile_low_power_func.sdc $(TILE_S_RESULTS)/1_2_yosys.sdc

# layout stages, each kept as a database and a DEF
TILE_S_SETTINGS = $(TILE_CONFIG) $(TILE_C_CONFIG) $(TILE_S_CONFIG)
TILE_S_FLOORPLAN_INPUTS = $(TILE_S_RESULTS)/1_2_yosys.v $(TILE_S_SETTINGS) $(TILE_LP_SDC) \
	$(addprefix flow/tile/,pins.tcl pdn.tcl scan_swap.tcl write_def.tcl) flow/tile_low_power/scan_swap.tcl \
	flow/scan/swap.tcl
TILE_S_PLACE_INPUTS = $(TILE_S_BUILD)/2_floorplan.def $(TILE_S_SETTINGS) flow/tile/scan_chains.tcl \
	flow/scan/stitch.tcl flow/spares/groups.tcl flow/tile_spares/spares.tcl $(TILE_S_SITES)
TILE_S_CTS_INPUTS = $(TILE_S_BUILD)/3_place.def $(TILE_S_SETTINGS) flow/tile/post_cts.tcl \
	flow/tile/strap_gates.tcl $(TILE_LP_SDC)
TILE_S_ROUTE_INPUTS = $(TILE_S_BUILD)/4_cts.def $(TILE_S_SETTINGS) flow/tile/route_eco.tcl \
	flow/tile_spares/route_eco.tcl flow/tile_spares/threshold_recovery.tcl $(TILE_LP_SDC)
TILE_S_FINAL_INPUTS = $(TILE_S_BUILD)/5_route.def $(TILE_S_SETTINGS)

tile_spares_flow = $(call layout_flow,$(TILE_S_CONFIG),$(TILE_S_FLOW),$(TILE_S_RESULTS),$(1),$(LAYOUT_DONT_USE_LOW_POWER))
tile_spares_def = ODB_FILE=$(TILE_S_RESULTS)/$(1).odb DEF_FILE=$(TILE_S_BUILD)/$(1).def \
	$(call layout_script,flow/tile/write_def.tcl,$(TILE_S_BUILD)/$(1)_def.log)

tile-spares-floorplan: $(TILE_S_BUILD)/2_floorplan.def

tile-spares-place: $(TILE_S_BUILD)/3_place.def

tile-spares-cts: $(TILE_S_BUILD)/4_cts.def

tile-spares-route: $(TILE_S_BUILD)/5_route.def

tile-spares-final: $(TILE_S_BUILD)/6_final.def

$(TILE_S_BUILD)/2_floorplan.def: $(call content_stamp,$(TILE_S_BUILD)/2_floorplan,$(TILE_S_FLOORPLAN_INPUTS),$(LAYOUT_STAMP_LOW_POWER))
	$(call tile_spares_flow,do-1_synth do-floorplan)
	$(call tile_spares_def,2_floorplan)

$(TILE_S_BUILD)/3_place.def: $(call content_stamp,$(TILE_S_BUILD)/3_place,$(TILE_S_PLACE_INPUTS),$(LAYOUT_STAMP_LOW_POWER))
	$(call tile_spares_flow,do-place)
	$(call tile_spares_def,3_place)
	grep '^spare groups:' $(TILE_S_FLOW)/logs/asap7/tile/base/3_3_place_gp.log

$(TILE_S_BUILD)/4_cts.def: $(call content_stamp,$(TILE_S_BUILD)/4_cts,$(TILE_S_CTS_INPUTS),$(LAYOUT_STAMP_LOW_POWER))
	$(call tile_spares_flow,do-cts)
	$(call tile_spares_def,4_cts)

$(TILE_S_BUILD)/5_route.def: $(call content_stamp,$(TILE_S_BUILD)/5_route,$(TILE_S_ROUTE_INPUTS),$(LAYOUT_STAMP_LOW_POWER))
	$(call tile_spares_flow,do-route)
	$(call tile_spares_def,5_route)

$(TILE_S_BUILD)/6_final.def: $(call content_stamp,$(TILE_S_BUILD)/6_final,$(TILE_S_FINAL_INPUTS),$(LAYOUT_STAMP_LOW_POWER))
	$(call tile_spares_flow,do-finish do-gds)
	cp $(TILE_S_RESULTS)/6_final.def $(TILE_S_RESULTS)/6_final.gds $(TILE_S_RESULTS)/6_final.v $(TILE_S_BUILD)/

# spare cells in each stage's DEF against the database that the hook wrote
TILE_S_STAGES = $(wildcard $(addprefix $(TILE_S_BUILD)/,3_place.def 4_cts.def 5_route.def 6_final.def))

tile-spares-stages: $(TILE_S_BUILD)/3_place.def
	$(call tile_spares_def,3_3_place_gp)
	python3 flow/tile_spares/spare_stages.py $(TILE_S_BUILD)/3_3_place_gp.def $(TILE_S_STAGES) \
		| tee $(TILE_S_BUILD)/spare_stages.txt

# timing at the slow corner and a picture of one stage with the groups marked
TILE_S_REPORT_STAGE = 3_place
TILE_S_PICTURE_STAGE = 6_final

tile-spares-report: $(TILE_S_BUILD)/$(TILE_S_REPORT_STAGE).def
	STAGE_DB=$(TILE_S_RESULTS)/$(TILE_S_REPORT_STAGE).odb STAGE_SPEF=$(TILE_S_RESULTS)/$(TILE_S_REPORT_STAGE).spef \
		STAGE_SDC=constraints/tile_low_power_func.sdc REPORT=$(TILE_S_BUILD)/$(TILE_S_REPORT_STAGE)_timing.txt \
		$(if $(filter 2_% 3_%,$(TILE_S_REPORT_STAGE)),,CLOCK_TREE_BUILT=1) \
		$(call layout_script,flow/tile/report.tcl,$(TILE_S_BUILD)/$(TILE_S_REPORT_STAGE)_report.log)
	head -2 $(TILE_S_BUILD)/$(TILE_S_REPORT_STAGE)_timing.txt

tile-spares-picture: $(TILE_S_BUILD)/$(TILE_S_PICTURE_STAGE).def
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(TILE_S_BUILD)/$(TILE_S_PICTURE_STAGE).def \
		IMAGE=$(TILE_S_BUILD)/$(TILE_S_PICTURE_STAGE).png \
		openroad -no_init -no_splash -threads 4 -exit flow/tile_spares/picture.tcl \
		> $(TILE_S_BUILD)/$(TILE_S_PICTURE_STAGE)_picture.log 2>&1

# timing views and abstract, one corner a session, every input of a gate timed alone
TILE_S_VIEW_INPUTS = $(TILE_S_BUILD)/6_final.def flow/tile_low_power/views.tcl $(LAYOUT_VIEW_HOOK) $(TILE_LP_SDC)

tile-spares-views: $(TILE_S_BUILD)/views.sdc

$(TILE_S_BUILD)/views.sdc: $(call content_stamp,$(TILE_S_BUILD)/views,$(TILE_S_VIEW_INPUTS),$(LAYOUT_STAMP_LOW_POWER))
	sed '/set_driving_cell/d' constraints/tile_func.sdc > $@
	cat constraints/tile_gate_bound.sdc >> $@
	for corner in SS TT FF; do \
		TILE_SCAN_EN_FREE=1 VIEW_CORNER=$$corner STAGE_DB=$(TILE_S_RESULTS)/6_final.odb \
		STAGE_SPEF=$(TILE_S_RESULTS)/6_final.spef VIEW_SDC=$@ \
		VIEW_LIB=$(TILE_S_BUILD)/cgra_tile_$$corner.lib VIEW_LEF=$(TILE_S_BUILD)/cgra_tile.lef \
		VIEW_TIMER_HOOK=$(LAYOUT_VIEW_HOOK) \
		$(call layout_script,flow/tile_low_power/views.tcl,$(TILE_S_BUILD)/views_$$corner.log) || exit 1; \
	done

# placed netlist against the RTL
# TILE_S_EQUIVALENCE_STAGE=6_final proves the routed one.
TILE_S_EQUIVALENCE_STAGE = 3_place

tile-spares-equivalence: $(TILE_S_BUILD)/$(TILE_S_EQUIVALENCE_STAGE).def
	STAGE_DB=$(TILE_S_RESULTS)/$(TILE_S_EQUIVALENCE_STAGE).odb NETLIST=$(TILE_S_BUILD)/$(TILE_S_EQUIVALENCE_STAGE)_equivalence.v \
		$(call layout_script,flow/tile/equivalence_netlist.tcl,$(TILE_S_BUILD)/$(TILE_S_EQUIVALENCE_STAGE)_netlist.log)
	$(call equivalence_check,cgra_tile,$(TILE_S_BUILD)/equivalence_$(TILE_S_EQUIVALENCE_STAGE),$(TILE_RTL),\
		$(TILE_S_BUILD)/$(TILE_S_EQUIVALENCE_STAGE)_equivalence.v,$(TILE_LP_BUILD)/stages)

# sign-off
tile-spares-early: $(TILE_S_BUILD)/3_place.def
	signoff run signoff/tile_spares.toml -j $(SIGNOFF_CORES) --early $(TILE_S_BUILD)/3_place.def \
		--out $(SIGNOFF_RUNS)/tile-spares-early

tile-spares-signoff: $(TILE_S_BUILD)/6_final.def
	signoff run signoff/tile_spares.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# DRC on more of the die than the sign-off run's draw, one seed at a time, each into its own folder
TILE_S_DRC_SEEDS = 11 12 13

tile-spares-drc-seeds:
	status=0; \
	for seed in $(TILE_S_DRC_SEEDS); do \
		signoff run signoff/tile_spares.toml -j 2 --only drc --seed $$seed --out $(SIGNOFF_RUNS)/tile-spares-drc-$$seed \
			> $(TILE_S_BUILD)/drc_seed_$$seed.log 2>&1 || status=1; \
		tail -1 $(TILE_S_BUILD)/drc_seed_$$seed.log; \
	done; \
	exit $$status

tile-spares-drc-windows:
	$(CHECK_PYTHON) scripts/drc_windows.py --die 68.58 68.58 --windows 49 --def $(TILE_S_BUILD)/6_final.def \
		--gds $(TILE_S_BUILD)/6_final.gds sign-off=$(TILE_S_SIGNOFF)/drc \
		$(foreach seed,$(TILE_S_DRC_SEEDS),seed-$(seed)=$(SIGNOFF_RUNS)/tile-spares-drc-$(seed)/drc)

# trial metal-only change on a copy of the routed tile, not released
# The edit is written as the fill stage of a flow folder of its own, whose final report and GDS steps then run as
# the tile's did.
TILE_S_TRIAL_BUILD = build/tile_spares_trial
TILE_S_TRIAL_FLOW = $(TILE_S_TRIAL_BUILD)/orfs
TILE_S_TRIAL_RESULTS = $(TILE_S_TRIAL_FLOW)/results/asap7/tile/base
TILE_S_TRIAL_INPUTS = $(TILE_S_BUILD)/6_final.def flow/tile_spares/trial_eco.tcl $(TILE_S_SETTINGS) $(TILE_LP_SDC)

tile-spares-trial: $(TILE_S_TRIAL_BUILD)/6_final.def

$(TILE_S_TRIAL_BUILD)/6_final.def: $(call content_stamp,$(TILE_S_TRIAL_BUILD)/6_final,$(TILE_S_TRIAL_INPUTS),$(LAYOUT_STAMP_LOW_POWER))
	rm -rf $(TILE_S_TRIAL_FLOW)
	mkdir -p $(TILE_S_TRIAL_RESULTS) $(TILE_S_TRIAL_FLOW)/reports/asap7/tile/base $(TILE_S_TRIAL_FLOW)/logs/asap7/tile/base
	cp $(TILE_S_RESULTS)/6_final.odb $(TILE_S_TRIAL_BUILD)/start.odb
	TRIAL_START=$(TILE_S_TRIAL_BUILD)/start.odb TRIAL_SPEF=$(TILE_S_RESULTS)/6_final.spef \
		TILE_SDC=constraints/tile_low_power_func.sdc TILE_SCAN_EN_FREE=1 \
		TRIAL_DRC=$(TILE_S_TRIAL_BUILD)/trial_route_drc.rpt TRIAL_RESULT=$(TILE_S_TRIAL_RESULTS)/6_1_fill.odb \
		$(call layout_script,flow/tile_spares/trial_eco.tcl,$(TILE_S_TRIAL_BUILD)/trial_eco.log)
	grep '^trial eco:' $(TILE_S_TRIAL_BUILD)/trial_eco.log
	cp $(TILE_S_RESULTS)/6_final.sdc $(TILE_S_TRIAL_RESULTS)/6_1_fill.sdc
	$(call layout_flow,$(TILE_S_CONFIG),$(TILE_S_TRIAL_FLOW),$(TILE_S_TRIAL_RESULTS),do-6_report do-gds,$(LAYOUT_DONT_USE_LOW_POWER))
	cp $(TILE_S_TRIAL_RESULTS)/6_final.def $(TILE_S_TRIAL_RESULTS)/6_final.gds $(TILE_S_TRIAL_RESULTS)/6_final.v \
		$(TILE_S_TRIAL_BUILD)/

tile-spares-trial-signoff: $(TILE_S_TRIAL_BUILD)/6_final.def
	signoff run signoff/tile_spares_trial.toml -j $(SIGNOFF_CORES) --only frozen,routing,drc,lvs,slack,rtl \
		--out $(SIGNOFF_RUNS)/tile-spares-trial

clean-tile-spares:
	rm -rf $(TILE_S_BUILD) $(TILE_S_TRIAL_BUILD)
