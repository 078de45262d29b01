# ECO 1: node 0 status bit 2 reports a held half word
# The released cluster's RTL and scripts stay as they are. The patch is applied to a copy of the sources, which is
# synthesized afresh for the equivalence check, and the ECO script edits the released routed database.
ECO1_BUILD = build/eco1
ECO1_SOURCES = $(ECO1_BUILD)/src
ECO1_PATCH = eco/eco1.patch
ECO1_SCRIPT = eco/eco1.tcl
ECO1_RTL = $(CLUSTER_RTL:rtl/%=$(ECO1_SOURCES)/rtl/%)
ECO1_BENCH = $(wildcard tb/*.sv)
ECO1_FLOW = $(ECO1_BUILD)/orfs
ECO1_RESULTS = $(ECO1_FLOW)/results/asap7/cluster/base

.PHONY: eco1-sources eco1-synth eco1-final eco1-signoff eco1-checks ci-eco1-bench clean-eco1

# patched copy of the sources
eco1-sources: $(ECO1_SOURCES)/applied

$(ECO1_SOURCES)/applied: $(call content_stamp,$(ECO1_BUILD)/sources,$(CLUSTER_RTL) $(ECO1_BENCH) $(ECO1_PATCH),)
	rm -rf $(ECO1_SOURCES)
	mkdir -p $(ECO1_SOURCES)
	cp -r rtl tb $(ECO1_SOURCES)/
	patch -p1 --no-backup-if-mismatch -d $(ECO1_SOURCES) < $(ECO1_PATCH) > $(ECO1_BUILD)/patch.log
	cat $(ECO1_BUILD)/patch.log
	touch $@

# the patched RTL, synthesized as the cluster is
eco1-synth: $(ECO1_BUILD)/synth.v

$(ECO1_RTL): $(ECO1_SOURCES)/applied ;

$(ECO1_BUILD)/synth.v: $(call content_stamp,$(ECO1_BUILD)/synth,$(ECO1_RTL) $(CLUSTER_SDC) tools/cluster_synth.tcl $(CLUSTER_TILE_SLOW_LIB),$(SYNTH_STAMP))
	$(call synthesize_cluster,$(CLUSTER_SDC),$(ECO1_BUILD),$(CLUSTER_TILE_SLOW_LIB),$(ECO1_RTL))

# the ECO on the released routed database
# The script writes the fill stage's database of a flow of its own, whose final report and GDS merge then run as
# the cluster's do.
eco1-final: $(ECO1_BUILD)/6_final.def

ECO1_INPUTS = $(CLUSTER_BUILD)/6_final.def $(ECO1_SCRIPT) $(CLUSTER_CONFIG) flow/cluster/pre_final_report.tcl

$(ECO1_BUILD)/6_final.def: $(call content_stamp,$(ECO1_BUILD)/eco,$(ECO1_INPUTS),$(LAYOUT_STAMP))
	rm -rf $(ECO1_FLOW)
	mkdir -p $(ECO1_RESULTS)
	cp $(CLUSTER_RESULTS)/1_2_yosys.v $(CLUSTER_RESULTS)/1_2_yosys.sdc $(ECO1_RESULTS)/
	cp $(CLUSTER_RESULTS)/6_final.odb $(ECO1_RESULTS)/6_start.odb
	cp $(CLUSTER_RESULTS)/6_final.sdc $(ECO1_RESULTS)/6_start.sdc
	$(call layout_flow,$(CLUSTER_CONFIG),$(ECO1_FLOW),$(ECO1_RESULTS),run RUN_SCRIPT=$(ECO1_SCRIPT) RUN_LOG_NAME_STEM=6_0_eco1)
	$(call layout_flow,$(CLUSTER_CONFIG),$(ECO1_FLOW),$(ECO1_RESULTS),do-6_report do-gds)
	ODB_FILE=$(ECO1_RESULTS)/6_final.odb DEF_FILE=$@ \
		$(call layout_script,flow/cluster/write_def.tcl,$(ECO1_BUILD)/6_final_def.log)
	cp $(ECO1_RESULTS)/6_final.gds $(ECO1_RESULTS)/6_final.v $(ECO1_BUILD)/

# sign-off of the cluster after the ECO, after the released cluster's own run
eco1-signoff: $(ECO1_BUILD)/6_final.def $(ECO1_BUILD)/synth.v
	signoff run signoff/cluster_eco1.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

ci-eco1-bench: eco1-sources
	signoff run signoff/cluster_eco1.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out $(SIGNOFF_RUNS)/eco1-bench

clean-eco1:
	rm -rf $(ECO1_BUILD)

# the project's own checks on the cluster after the ECO, with the frozen tile
# The floorplan check is left out, because the ECO keeps the released placement and floorplan.
ECO1_SIGNOFF = build/signoff/cluster_eco1
ECO1_CHECKS = check-chains check-shift check-vt-share check-hold-buffers check-clock-figures check-flat-timing \
	check-hold-difference check-reset-x check-reset-x-netlist
ECO1_CHECK_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/cluster_eco1.json'))['files']))")

eco1-checks: eco1-sources
	$(MAKE) --no-print-directory --keep-going $(ECO1_CHECKS) CHECKS_BUILD=build/checks/eco1 \
		CHECK_CLUSTER_FINAL=$(ECO1_BUILD)/6_final.def CHECK_CLUSTER_NETLIST=$(ECO1_SIGNOFF)/layout/final.v \
		CHECK_CLUSTER_SPEF=$(ECO1_SIGNOFF)/parasitics/SS.spef CHECK_CLUSTER_RTL="$(ECO1_CHECK_RTL)"

# the shift workload's power and IR on the cluster after the ECO, with each tile at its own shift run's power
ECO1_SHIFT_IR_CONFIG = $(SIGNOFF_RUNS)/cluster-eco1-shift-ir.toml

.PHONY: eco1-shift-ir

eco1-shift-ir:
	python3 -B scripts/shift_power_config.py $(SIGNOFF_RUNS)/tile-shift-ir --workload $(SHIFT_IR_WORKLOAD) \
		--layout $(TILE_BUILD)/6_final.def --include signoff/cluster_eco1.toml --name cluster_eco1 --macro cgra_tile \
		--output $(ECO1_SHIFT_IR_CONFIG)
	signoff run $(ECO1_SHIFT_IR_CONFIG) -j $(SIGNOFF_CORES) --only power,ir $(SHIFT_IR_SETTINGS) \
		--out $(SIGNOFF_RUNS)/cluster-eco1-shift-ir

# drop maps of the cluster after the ECO
DROP_MAP_RUNS += cluster_eco1_fir:$(ECO1_SIGNOFF):1.35 cluster_eco1_shift:$(SIGNOFF_RUNS)/cluster-eco1-shift-ir:1.35

# The hand-off documents and the view checks describe the cluster after the ECO.
DOC_CLUSTER_DEF = $(ECO1_BUILD)/6_final.def
DOC_CLUSTER_NETLIST = $(ECO1_RESULTS)/6_final.v
DOC_CLUSTER_VIEWS = $(ECO1_BUILD)
DOC_CLUSTER_PARASITICS = $(ECO1_SIGNOFF)/parasitics
HANDOFF_CLUSTER_NETLIST = $(ECO1_SIGNOFF)/layout/final.v
HANDOFF_CLUSTER_PARASITICS = $(ECO1_SIGNOFF)/parasitics
