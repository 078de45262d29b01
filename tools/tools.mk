# synthesis: gatesyn
# $(1) top, $(2) constraints, $(3) build folder, $(4) sources
SYNTH_THREADS = 4
SYNTH_STAMP = $(shell gatesyn --version)
define synthesize
	mkdir -p $(3)
	gatesyn --run-record $(3)/synth.run.json tools/synth.tcl $(1) $(2) $(3) $(SYNTH_THREADS) $(4) > $(3)/synth.log 2>&1
	grep -E "FLOW-040|PROOF-001" $(3)/synth.log
endef

# place and route: the ORFS flow run by laypnr
# $(1) flow configuration, $(2) flow work folder, $(3) results folder, $(4) targets and settings
# The synthesized netlist is copied into the results folder beforehand, so -o keeps the flow from remaking it.
LAYOUT_EXE = $(shell command -v laypnr)
LAYOUT_THREADS = 4
LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
LAYOUT_STAMP = $(shell $(LAYOUT_EXE) -version) $(LAYOUT_DONT_USE)
define layout_flow
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(1) WORK_HOME=$(2) \
		OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(LAYOUT_THREADS) DONT_USE_CELLS='$(LAYOUT_DONT_USE)' \
		-o $(3)/1_2_yosys.v -o $(3)/1_2_yosys.sdc $(4)
endef

# a script of OpenROAD commands, in laypnr
# $(1) script, $(2) log; the environment carries the script's inputs
define layout_script
	$(LAYOUT_EXE) -no_init -no_splash -threads $(LAYOUT_THREADS) -exit $(1) > $(2) 2>&1
endef

# cluster
# synthesis of the cluster with the tiles as black boxes, timed by the tile's Liberty
# $(1) constraints, $(2) build folder, $(3) tile Liberty, $(4) sources
define synthesize_cluster
	mkdir -p $(2)
	gatesyn --run-record $(2)/synth.run.json tools/cluster_synth.tcl cgra_cluster $(1) $(2) $(SYNTH_THREADS) $(3) $(4) \
		> $(2)/synth.log 2>&1
	grep -E "FLOW-040|PROOF-001" $(2)/synth.log
endef
# end cluster

# equivalence: eqcheck against the reference that gatesyn writes of the RTL
# $(1) top, $(2) work folder, $(3) sources, $(4) netlist, $(5) synthesis stages
# eqcheck refuses paths through a link and inputs in its own folder, so it runs in the real folder with its
# inputs one below. Scan is held off, and the scan outputs leave the reference as they left the netlist.
empty =
space = $(empty) $(empty)
comma = ,
EQUIVALENCE_LIBS = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[RLS]*VT_SS_nldm_2*.lib*)
define equivalence_check
	rm -rf $(2) && mkdir -p $(2)/inputs
	gatesyn ref --top $(1) $(addprefix --lib ,$(filter %RVT_SS_nldm_220123.lib,$(EQUIVALENCE_LIBS))) \
		--remove-port scan_out --findings $(2)/inputs/reference.findings -o $(2)/inputs/reference.v $(3)
	cp $(4) $(2)/inputs/netlist.v
	cp -r $(5) $(2)/inputs/stages
	printf '%s\n' \
		"input_paths:" \
		"  - ['inputs/reference.v', 'inputs/reference.v.boxes']" \
		"  - ['inputs/netlist.v', 'inputs/reference.v.boxes']" \
		"verilog_design1_top: '$(1)'" \
		"verilog_design2_top: '$(1)'" \
		"liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(EQUIVALENCE_LIBS),'$(lib)'))]" \
		"mode: replace" \
		"golden_x: free" \
		"coarse_cells: true" \
		"clock: ['clk']" \
		"constants: {scan_en: 0}" \
		"hints: ['inputs/stages']" \
		"threads: $(SYNTH_THREADS)" \
		"budget_wall_s: 900" \
		"report_json: report.json" \
		> $(2)/job.yaml
	cd $$(realpath $(2)) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -5 eqcheck.log; exit $$status
endef
