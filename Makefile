include tools/tools.mk
-include flow/cluster/cluster.mk

# tile
TILE_RTL = $(shell python3 -c 'import json; print(*json.load(open("designs/tile.json"))["files"])')
TILE_BUILD = build/tile
TILE_FLOW = $(TILE_BUILD)/orfs
TILE_RESULTS = $(TILE_FLOW)/results/asap7/tile/base
TILE_CONFIG = flow/tile/config.mk
TILE_FLOW_SCRIPTS = $(TILE_CONFIG) $(addprefix flow/tile/,die_area.tcl pins.tcl pdn.tcl scan_swap.tcl scan_chains.tcl \
	post_cts.tcl) flow/scan/swap.tcl flow/scan/stitch.tcl constraints/tile_func.sdc

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-route tile-final tile-views tile-early tile-picture \
	tile-report tile-equivalence tile-signoff ci-tile clean-tile

# synthesis
tile-synth: $(TILE_BUILD)/synth.v

$(TILE_BUILD)/synth.v: $(TILE_RTL) constraints/tile_func.sdc tools/synth.tcl
	$(call synthesize,cgra_tile,constraints/tile_func.sdc,$(TILE_BUILD),$(TILE_RTL))

$(TILE_RESULTS)/1_2_yosys.v: $(TILE_BUILD)/synth.v
	mkdir -p $(TILE_RESULTS)
	cp $(TILE_BUILD)/synth.v $@
	cp constraints/tile_func.sdc $(TILE_RESULTS)/1_2_yosys.sdc

# layout stages, each kept as a database and a DEF
tile-floorplan: $(TILE_BUILD)/2_floorplan.def

tile-place: $(TILE_BUILD)/3_place.def tile-report tile-picture

tile-cts: $(TILE_BUILD)/4_cts.def

tile-route: $(TILE_BUILD)/5_route.def

tile-final: $(TILE_BUILD)/6_final.def

$(TILE_BUILD)/2_floorplan.def: $(TILE_RESULTS)/1_2_yosys.v $(TILE_FLOW_SCRIPTS)
	$(call layout_flow,$(TILE_CONFIG),$(TILE_FLOW),$(TILE_RESULTS),do-1_synth do-floorplan)
	ODB_FILE=$(TILE_RESULTS)/2_floorplan.odb DEF_FILE=$@ $(call layout_script,flow/tile/write_def.tcl,$(TILE_BUILD)/2_floorplan_def.log)

$(TILE_BUILD)/3_place.def: $(TILE_BUILD)/2_floorplan.def
	$(call layout_flow,$(TILE_CONFIG),$(TILE_FLOW),$(TILE_RESULTS),do-place)
	ODB_FILE=$(TILE_RESULTS)/3_place.odb DEF_FILE=$@ $(call layout_script,flow/tile/write_def.tcl,$(TILE_BUILD)/3_place_def.log)

$(TILE_BUILD)/4_cts.def: $(TILE_BUILD)/3_place.def
	$(call layout_flow,$(TILE_CONFIG),$(TILE_FLOW),$(TILE_RESULTS),do-cts)
	ODB_FILE=$(TILE_RESULTS)/4_cts.odb DEF_FILE=$@ $(call layout_script,flow/tile/write_def.tcl,$(TILE_BUILD)/4_cts_def.log)

$(TILE_BUILD)/5_route.def: $(TILE_BUILD)/4_cts.def
	$(call layout_flow,$(TILE_CONFIG),$(TILE_FLOW),$(TILE_RESULTS),do-route)
	ODB_FILE=$(TILE_RESULTS)/5_route.odb DEF_FILE=$@ $(call layout_script,flow/tile/write_def.tcl,$(TILE_BUILD)/5_route_def.log)

$(TILE_BUILD)/6_final.def: $(TILE_BUILD)/5_route.def
	$(call layout_flow,$(TILE_CONFIG),$(TILE_FLOW),$(TILE_RESULTS),do-finish do-gds)
	cp $(TILE_RESULTS)/6_final.def $(TILE_RESULTS)/6_final.gds $(TILE_RESULTS)/6_final.v $(TILE_BUILD)/

# timing at the slow corner, cells, utilization and a picture of one stage
TILE_REPORT_STAGE = 3_place
tile-report: $(TILE_BUILD)/$(TILE_REPORT_STAGE).def
	STAGE_DB=$(TILE_RESULTS)/$(TILE_REPORT_STAGE).odb STAGE_SPEF=$(TILE_RESULTS)/$(TILE_REPORT_STAGE).spef \
		STAGE_SDC=constraints/tile_func.sdc REPORT=$(TILE_BUILD)/$(TILE_REPORT_STAGE)_timing.txt \
		$(if $(filter 2_% 3_%,$(TILE_REPORT_STAGE)),,CLOCK_TREE_BUILT=1) \
		$(call layout_script,flow/tile/report.tcl,$(TILE_BUILD)/$(TILE_REPORT_STAGE)_report.log)
	head -2 $(TILE_BUILD)/$(TILE_REPORT_STAGE)_timing.txt

tile-picture: $(TILE_BUILD)/$(TILE_REPORT_STAGE).def
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(TILE_BUILD)/$(TILE_REPORT_STAGE).def IMAGE=$(TILE_BUILD)/$(TILE_REPORT_STAGE).png \
		openroad -no_init -no_splash -threads 4 -exit flow/tile/picture.tcl > $(TILE_BUILD)/$(TILE_REPORT_STAGE)_picture.log 2>&1

# timing views and abstract, one corner a session
TILE_VIEW_STAGE = 6_final
tile-views: $(TILE_BUILD)/$(TILE_VIEW_STAGE).def
	sed '/set_driving_cell/d' constraints/tile_func.sdc > $(TILE_BUILD)/views.sdc
	for corner in SS TT FF; do \
		TILE_SCAN_EN_FREE=1 VIEW_CORNER=$$corner STAGE_DB=$(TILE_RESULTS)/$(TILE_VIEW_STAGE).odb \
		STAGE_SPEF=$(TILE_RESULTS)/$(TILE_VIEW_STAGE).spef VIEW_SDC=$(TILE_BUILD)/views.sdc \
		VIEW_LIB=$(TILE_BUILD)/cgra_tile_$$corner.lib VIEW_LEF=$(TILE_BUILD)/cgra_tile.lef \
		$(call layout_script,flow/tile/views.tcl,$(TILE_BUILD)/views_$$corner.log) || exit 1; \
	done

# placed netlist against the RTL
tile-equivalence: $(TILE_BUILD)/3_place.def
	STAGE_DB=$(TILE_RESULTS)/3_place.odb NETLIST=$(TILE_BUILD)/3_place.v \
		$(call layout_script,flow/tile/equivalence_netlist.tcl,$(TILE_BUILD)/3_place_netlist.log)
	$(call equivalence_check,cgra_tile,$(TILE_BUILD)/equivalence,$(TILE_RTL),$(TILE_BUILD)/3_place.v,$(TILE_BUILD)/stages)

# sign-off
tile-early: $(TILE_BUILD)/3_place.def
	signoff run signoff/tile.toml --early $(TILE_BUILD)/3_place.def

tile-signoff: $(TILE_BUILD)/6_final.def
	signoff run signoff/tile.toml

ci-tile: tile-synth tile-place tile-early tile-equivalence

clean-tile:
	rm -rf $(TILE_BUILD)
