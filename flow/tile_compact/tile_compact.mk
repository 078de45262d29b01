# compact tile
# The low-power tile's netlist and constraints in an outline sized from that netlist at 56%. Build folder and flow
# settings are its own, so neither released tile rebuilds.
TILE_C_BUILD = build/tile_compact
TILE_C_FLOW = $(TILE_C_BUILD)/orfs
TILE_C_RESULTS = $(TILE_C_FLOW)/results/asap7/tile/base
TILE_C_CONFIG = flow/tile_compact/config.mk

.PHONY: tile-compact-floorplan tile-compact-place tile-compact-cts tile-compact-route tile-compact-final \
	tile-compact-views tile-compact-report tile-compact-picture tile-compact-equivalence tile-compact-early \
	tile-compact-signoff clean-tile-compact

$(TILE_C_RESULTS)/1_2_yosys.v: $(TILE_LP_BUILD)/synth.v
	mkdir -p $(TILE_C_RESULTS)
	cp $(TILE_LP_BUILD)/synth.v $@
	cp constraints/tile_low_power_func.sdc $(TILE_C_RESULTS)/1_2_yosys.sdc

# layout stages, each kept as a database and a DEF
TILE_C_FLOORPLAN_INPUTS = $(TILE_C_RESULTS)/1_2_yosys.v $(TILE_CONFIG) $(TILE_C_CONFIG) $(TILE_LP_SDC) \
	$(addprefix flow/tile/,die_area.tcl pins.tcl pdn.tcl scan_swap.tcl write_def.tcl) flow/tile_low_power/scan_swap.tcl \
	flow/scan/swap.tcl
TILE_C_PLACE_INPUTS = $(TILE_C_BUILD)/2_floorplan.def $(TILE_CONFIG) $(TILE_C_CONFIG) flow/tile/scan_chains.tcl \
	flow/scan/stitch.tcl
TILE_C_CTS_INPUTS = $(TILE_C_BUILD)/3_place.def $(TILE_CONFIG) $(TILE_C_CONFIG) flow/tile/post_cts.tcl \
	flow/tile/strap_gates.tcl $(TILE_LP_SDC)
TILE_C_ROUTE_INPUTS = $(TILE_C_BUILD)/4_cts.def $(TILE_CONFIG) $(TILE_C_CONFIG) flow/tile/route_eco.tcl \
	flow/tile_low_power/route_eco.tcl flow/tile_low_power/threshold_recovery.tcl $(TILE_LP_SDC)
TILE_C_FINAL_INPUTS = $(TILE_C_BUILD)/5_route.def $(TILE_CONFIG) $(TILE_C_CONFIG)

tile_compact_flow = $(call layout_flow,$(TILE_C_CONFIG),$(TILE_C_FLOW),$(TILE_C_RESULTS),$(1),$(LAYOUT_DONT_USE_LOW_POWER))
tile_compact_def = ODB_FILE=$(TILE_C_RESULTS)/$(1).odb DEF_FILE=$(TILE_C_BUILD)/$(1).def \
	$(call layout_script,flow/tile/write_def.tcl,$(TILE_C_BUILD)/$(1)_def.log)

tile-compact-floorplan: $(TILE_C_BUILD)/2_floorplan.def

tile-compact-place: $(TILE_C_BUILD)/3_place.def

tile-compact-cts: $(TILE_C_BUILD)/4_cts.def

tile-compact-route: $(TILE_C_BUILD)/5_route.def

tile-compact-final: $(TILE_C_BUILD)/6_final.def

$(TILE_C_BUILD)/2_floorplan.def: $(call content_stamp,$(TILE_C_BUILD)/2_floorplan,$(TILE_C_FLOORPLAN_INPUTS),$(LAYOUT_STAMP_LOW_POWER))
	$(call tile_compact_flow,do-1_synth do-floorplan)
	$(call tile_compact_def,2_floorplan)
	grep '^tile floorplan:' $(TILE_C_FLOW)/logs/asap7/tile/base/2_1_floorplan.log

$(TILE_C_BUILD)/3_place.def: $(call content_stamp,$(TILE_C_BUILD)/3_place,$(TILE_C_PLACE_INPUTS),$(LAYOUT_STAMP_LOW_POWER))
	$(call tile_compact_flow,do-place)
	$(call tile_compact_def,3_place)

$(TILE_C_BUILD)/4_cts.def: $(call content_stamp,$(TILE_C_BUILD)/4_cts,$(TILE_C_CTS_INPUTS),$(LAYOUT_STAMP_LOW_POWER))
	$(call tile_compact_flow,do-cts)
	$(call tile_compact_def,4_cts)

$(TILE_C_BUILD)/5_route.def: $(call content_stamp,$(TILE_C_BUILD)/5_route,$(TILE_C_ROUTE_INPUTS),$(LAYOUT_STAMP_LOW_POWER))
	$(call tile_compact_flow,do-route)
	$(call tile_compact_def,5_route)

$(TILE_C_BUILD)/6_final.def: $(call content_stamp,$(TILE_C_BUILD)/6_final,$(TILE_C_FINAL_INPUTS),$(LAYOUT_STAMP_LOW_POWER))
	$(call tile_compact_flow,do-finish do-gds)
	cp $(TILE_C_RESULTS)/6_final.def $(TILE_C_RESULTS)/6_final.gds $(TILE_C_RESULTS)/6_final.v $(TILE_C_BUILD)/

# timing at the slow corner and a picture of one stage
TILE_C_REPORT_STAGE = 3_place

tile-compact-report: $(TILE_C_BUILD)/$(TILE_C_REPORT_STAGE).def
	STAGE_DB=$(TILE_C_RESULTS)/$(TILE_C_REPORT_STAGE).odb STAGE_SPEF=$(TILE_C_RESULTS)/$(TILE_C_REPORT_STAGE).spef \
		STAGE_SDC=constraints/tile_low_power_func.sdc REPORT=$(TILE_C_BUILD)/$(TILE_C_REPORT_STAGE)_timing.txt \
		$(if $(filter 2_% 3_%,$(TILE_C_REPORT_STAGE)),,CLOCK_TREE_BUILT=1) \
		$(call layout_script,flow/tile/report.tcl,$(TILE_C_BUILD)/$(TILE_C_REPORT_STAGE)_report.log)
	head -2 $(TILE_C_BUILD)/$(TILE_C_REPORT_STAGE)_timing.txt

tile-compact-picture: $(TILE_C_BUILD)/$(TILE_C_REPORT_STAGE).def
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(TILE_C_BUILD)/$(TILE_C_REPORT_STAGE).def \
		IMAGE=$(TILE_C_BUILD)/$(TILE_C_REPORT_STAGE).png \
		openroad -no_init -no_splash -threads 4 -exit flow/tile/picture.tcl \
		> $(TILE_C_BUILD)/$(TILE_C_REPORT_STAGE)_picture.log 2>&1

# timing views and abstract, one corner a session, every input of a gate timed alone
TILE_C_VIEW_INPUTS = $(TILE_C_BUILD)/6_final.def flow/tile_low_power/views.tcl $(LAYOUT_VIEW_HOOK) $(TILE_LP_SDC)

tile-compact-views: $(TILE_C_BUILD)/views.sdc

$(TILE_C_BUILD)/views.sdc: $(call content_stamp,$(TILE_C_BUILD)/views,$(TILE_C_VIEW_INPUTS),$(LAYOUT_STAMP_LOW_POWER))
	sed '/set_driving_cell/d' constraints/tile_func.sdc > $@
	cat constraints/tile_gate_bound.sdc >> $@
	for corner in SS TT FF; do \
		TILE_SCAN_EN_FREE=1 VIEW_CORNER=$$corner STAGE_DB=$(TILE_C_RESULTS)/6_final.odb \
		STAGE_SPEF=$(TILE_C_RESULTS)/6_final.spef VIEW_SDC=$@ \
		VIEW_LIB=$(TILE_C_BUILD)/cgra_tile_$$corner.lib VIEW_LEF=$(TILE_C_BUILD)/cgra_tile.lef \
		VIEW_TIMER_HOOK=$(LAYOUT_VIEW_HOOK) \
		$(call layout_script,flow/tile_low_power/views.tcl,$(TILE_C_BUILD)/views_$$corner.log) || exit 1; \
	done

# placed netlist against the RTL
# CI proves the placed netlist, and TILE_C_EQUIVALENCE_STAGE=6_final the routed one.
TILE_C_EQUIVALENCE_STAGE = 3_place

tile-compact-equivalence: $(TILE_C_BUILD)/$(TILE_C_EQUIVALENCE_STAGE).def
	STAGE_DB=$(TILE_C_RESULTS)/$(TILE_C_EQUIVALENCE_STAGE).odb NETLIST=$(TILE_C_BUILD)/$(TILE_C_EQUIVALENCE_STAGE)_equivalence.v \
		$(call layout_script,flow/tile/equivalence_netlist.tcl,$(TILE_C_BUILD)/$(TILE_C_EQUIVALENCE_STAGE)_netlist.log)
	$(call equivalence_check,cgra_tile,$(TILE_C_BUILD)/equivalence_$(TILE_C_EQUIVALENCE_STAGE),$(TILE_RTL),\
		$(TILE_C_BUILD)/$(TILE_C_EQUIVALENCE_STAGE)_equivalence.v,$(TILE_LP_BUILD)/stages)

# sign-off
tile-compact-early: $(TILE_C_BUILD)/3_place.def
	signoff run signoff/tile_compact.toml -j $(SIGNOFF_CORES) --early $(TILE_C_BUILD)/3_place.def \
		--out $(SIGNOFF_RUNS)/tile-compact-early

tile-compact-signoff: $(TILE_C_BUILD)/6_final.def
	signoff run signoff/tile_compact.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

clean-tile-compact:
	rm -rf $(TILE_C_BUILD)
