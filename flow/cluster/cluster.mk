# cluster
CLUSTER_RTL = rtl/cgra_pkg.sv $(filter-out rtl/cgra_pkg.sv,$(sort $(wildcard rtl/*.sv)))
CLUSTER_BUILD = build/cluster
CLUSTER_FLOW = $(CLUSTER_BUILD)/orfs
CLUSTER_RESULTS = $(CLUSTER_FLOW)/results/asap7/cluster/base
CLUSTER_CONFIG = flow/cluster/config.mk
CLUSTER_SDC = constraints/cluster_flow.sdc
CLUSTER_HOOKS = geometry die_area pins tiles tapcell pdn scan_swap scan_chains pre_cts post_cts pre_final_report
CLUSTER_FLOW_SCRIPTS = $(CLUSTER_CONFIG) $(CLUSTER_HOOKS:%=flow/cluster/%.tcl) $(wildcard flow/scan/*.tcl) $(CLUSTER_SDC)

# tile views
# The tile's hand-off views once they exist. Before that, an abstract of the tile's floorplan gives its size, pins
# and supply straps, and a model of its synthesized netlist its arcs; both read the tile's files as they stand and
# never build them, since the tile's flow runs on its own.
CLUSTER_ABSTRACT = $(CLUSTER_BUILD)/abstract
CLUSTER_TILE_VIEWS = $(if $(wildcard build/tile/cgra_tile.lef),build/tile,$(CLUSTER_ABSTRACT))
export CLUSTER_TILE_LEF = $(CLUSTER_TILE_VIEWS)/cgra_tile.lef
export CLUSTER_TILE_SLOW_LIB = $(CLUSTER_TILE_VIEWS)/cgra_tile_SS.lib
export CLUSTER_TILE_FAST_LIB = $(CLUSTER_TILE_VIEWS)/cgra_tile_FF.lib

.PHONY: cluster-synth cluster-tile-abstract cluster-floorplan cluster-place cluster-cts cluster-route cluster-final \
	cluster-report cluster-picture cluster-bumps cluster-early cluster-flat ci-cluster clean-cluster

cluster-synth: $(CLUSTER_BUILD)/synth.v

$(CLUSTER_BUILD)/synth.v: $(call content_stamp,$(CLUSTER_BUILD)/synth,$(CLUSTER_RTL) $(CLUSTER_SDC) tools/cluster_synth.tcl $(CLUSTER_TILE_SLOW_LIB),$(SYNTH_STAMP))
	$(call synthesize_cluster,$(CLUSTER_SDC),$(CLUSTER_BUILD),$(CLUSTER_TILE_SLOW_LIB),$(CLUSTER_RTL))

cluster-tile-abstract: $(CLUSTER_ABSTRACT)/cgra_tile.lef $(CLUSTER_ABSTRACT)/cgra_tile_SS.lib \
	$(CLUSTER_ABSTRACT)/cgra_tile_TT.lib $(CLUSTER_ABSTRACT)/cgra_tile_FF.lib

$(CLUSTER_ABSTRACT)/cgra_tile.lef:
	mkdir -p $(dir $@)
	ODB_FILE=build/tile/orfs/results/asap7/tile/base/2_floorplan.odb LEF_FILE=$@ \
		$(call layout_script,flow/cluster/tile_abstract.tcl,$(CLUSTER_ABSTRACT)/abstract.log)

$(CLUSTER_ABSTRACT)/cgra_tile_%.lib:
	mkdir -p $(dir $@)
	CORNER_NAME=$* NETLIST=build/tile/synth.v TILE_SDC=constraints/tile_func.sdc TILE_SCAN_EN_FREE=1 LIB_FILE=$@ \
		$(call layout_script,flow/cluster/tile_model.tcl,$(CLUSTER_ABSTRACT)/model_$*.log)

$(CLUSTER_RESULTS)/1_2_yosys.v: $(CLUSTER_BUILD)/synth.v
	mkdir -p $(CLUSTER_RESULTS)
	cp $(CLUSTER_BUILD)/synth.v $@
	cp $(CLUSTER_SDC) $(CLUSTER_RESULTS)/1_2_yosys.sdc

# The flow remakes no stage whose scripts or settings alone have changed, so each stage is cleaned before it runs.
# The netlist's database is made afresh too, because -o keeps the flow from seeing that the netlist is newer.
cluster-floorplan: $(CLUSTER_BUILD)/2_floorplan.def

cluster-place: $(CLUSTER_BUILD)/3_place.def cluster-report cluster-picture

$(CLUSTER_BUILD)/2_floorplan.def: $(CLUSTER_RESULTS)/1_2_yosys.v $(CLUSTER_FLOW_SCRIPTS) $(CLUSTER_TILE_LEF) \
		$(CLUSTER_TILE_SLOW_LIB) $(CLUSTER_TILE_FAST_LIB)
	$(call layout_flow,$(CLUSTER_CONFIG),$(CLUSTER_FLOW),$(CLUSTER_RESULTS),do-1_synth clean_floorplan floorplan)
	ODB_FILE=$(CLUSTER_RESULTS)/2_floorplan.odb DEF_FILE=$@ \
		$(call layout_script,flow/cluster/write_def.tcl,$(CLUSTER_BUILD)/2_floorplan_def.log)

$(CLUSTER_BUILD)/3_place.def: $(CLUSTER_BUILD)/2_floorplan.def
	$(call layout_flow,$(CLUSTER_CONFIG),$(CLUSTER_FLOW),$(CLUSTER_RESULTS),clean_place place)
	ODB_FILE=$(CLUSTER_RESULTS)/3_place.odb DEF_FILE=$@ \
		$(call layout_script,flow/cluster/write_def.tcl,$(CLUSTER_BUILD)/3_place_def.log)

cluster-cts: $(CLUSTER_BUILD)/4_cts.def

$(CLUSTER_BUILD)/4_cts.def: $(CLUSTER_BUILD)/3_place.def
	$(call layout_flow,$(CLUSTER_CONFIG),$(CLUSTER_FLOW),$(CLUSTER_RESULTS),clean_cts cts)
	ODB_FILE=$(CLUSTER_RESULTS)/4_cts.odb DEF_FILE=$@ \
		$(call layout_script,flow/cluster/write_def.tcl,$(CLUSTER_BUILD)/4_cts_def.log)
	CLOCK_TREE_BUILT=1 STAGE_DB=$(CLUSTER_RESULTS)/4_cts.odb STAGE_SDC=$(CLUSTER_SDC) REPORT=$(CLUSTER_BUILD)/4_cts_timing.txt \
		$(call layout_script,flow/cluster/report.tcl,$(CLUSTER_BUILD)/4_cts_report.log)

cluster-route: $(CLUSTER_BUILD)/5_route.def

$(CLUSTER_BUILD)/5_route.def: $(CLUSTER_BUILD)/4_cts.def
	$(call layout_flow,$(CLUSTER_CONFIG),$(CLUSTER_FLOW),$(CLUSTER_RESULTS),clean_route route)
	ODB_FILE=$(CLUSTER_RESULTS)/5_route.odb DEF_FILE=$@ \
		$(call layout_script,flow/cluster/write_def.tcl,$(CLUSTER_BUILD)/5_route_def.log)

cluster-final: $(CLUSTER_BUILD)/6_final.def

$(CLUSTER_BUILD)/6_final.def: $(CLUSTER_BUILD)/5_route.def
	$(call layout_flow,$(CLUSTER_CONFIG),$(CLUSTER_FLOW),$(CLUSTER_RESULTS),clean_finish finish)
	ODB_FILE=$(CLUSTER_RESULTS)/6_final.odb DEF_FILE=$@ \
		$(call layout_script,flow/cluster/write_def.tcl,$(CLUSTER_BUILD)/6_final_def.log)
	cp $(CLUSTER_RESULTS)/6_final.gds $(CLUSTER_BUILD)/6_final.gds

cluster-report: $(CLUSTER_BUILD)/3_place.def
	STAGE_DB=$(CLUSTER_RESULTS)/3_place.odb STAGE_SDC=$(CLUSTER_SDC) REPORT=$(CLUSTER_BUILD)/3_place_timing.txt \
		$(call layout_script,flow/cluster/report.tcl,$(CLUSTER_BUILD)/3_place_report.log)

cluster-picture: $(CLUSTER_BUILD)/3_place.def
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(CLUSTER_BUILD)/3_place.def IMAGE=$(CLUSTER_BUILD)/3_place.png \
		openroad -no_init -no_splash -threads 4 -exit flow/cluster/picture.tcl > $(CLUSTER_BUILD)/3_place_picture.log 2>&1

# bump feed points for the sign-off configuration's [power] sources, from the floorplan's M9 straps
cluster-bumps: $(CLUSTER_BUILD)/2_floorplan.def
	ODB_FILE=$(CLUSTER_RESULTS)/2_floorplan.odb SOURCES_FILE=$(CLUSTER_BUILD)/power_sources.toml \
		$(call layout_script,flow/cluster/bumps.tcl,$(CLUSTER_BUILD)/bumps.log)
	cat $(CLUSTER_BUILD)/power_sources.toml

cluster-early: $(CLUSTER_BUILD)/3_place.def
	signoff run signoff/cluster.toml --early $(CLUSTER_BUILD)/3_place.def -D tile_views=$(CLUSTER_TILE_VIEWS)

# flat timing from the sign-off runs of both levels: their final netlists and extracted parasitics
CLUSTER_FLAT_MODES = func shift capture
CLUSTER_FLAT_CORNERS = SS FF
cluster-flat:
	for mode in $(CLUSTER_FLAT_MODES); do \
		for corner in $(CLUSTER_FLAT_CORNERS); do \
			MODE=$$mode CORNER=$$corner TILE_NETLIST=build/signoff/tile/layout/final.v \
			TILE_SPEF=build/signoff/tile/parasitics/$$corner.spef CLUSTER_NETLIST=build/signoff/cluster/layout/final.v \
			CLUSTER_SPEF=build/signoff/cluster/parasitics/$$corner.spef REPORT=$(CLUSTER_BUILD)/flat_$${mode}_$$corner.txt \
			$(call layout_script,flow/cluster/flat_timing.tcl,$(CLUSTER_BUILD)/flat_$${mode}_$$corner.log) || exit 1; \
			head -1 $(CLUSTER_BUILD)/flat_$${mode}_$$corner.txt; \
		done; \
	done

ci-cluster: cluster-synth cluster-place cluster-early

clean-cluster:
	rm -rf $(CLUSTER_BUILD)
