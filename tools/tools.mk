# synthesis: gatesyn
# $(1) top, $(2) constraints, $(3) build folder, $(4) sources
SYNTH_THREADS = 4
SYNTH_STAMP = $(shell gatesyn --version)
define synthesize
	mkdir -p $(3)
	gatesyn --run-record $(3)/synth.run.json tools/synth.tcl $(1) $(2) $(3) $(SYNTH_THREADS) $(4) > $(3)/synth.log 2>&1
	grep -E "FLOW-040|PROOF-001" $(3)/synth.log
endef

# the low-power tile: gatesyn with inferred clock gates, by its own script
define synthesize_low_power
	mkdir -p $(3)
	gatesyn --run-record $(3)/synth.run.json tools/synth_low_power.tcl $(1) $(2) $(3) $(SYNTH_THREADS) $(4) \
		> $(3)/synth.log 2>&1
	grep -E "FLOW-040|PROOF-001|SEQ-011" $(3)/synth.log
endef

# place and route: the ORFS flow run by laypnr
# $(1) flow configuration, $(2) flow work folder, $(3) results folder, $(4) targets and settings, $(5) cells barred
# in place of LAYOUT_DONT_USE
# The synthesized netlist is copied into the results folder beforehand, so -o keeps the flow from remaking it.
LAYOUT_EXE = $(shell command -v laypnr)
LAYOUT_THREADS = 4
LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
LAYOUT_STAMP = $(shell $(LAYOUT_EXE) -version) $(LAYOUT_DONT_USE)
# The low-power tile may size its clock gates.
LAYOUT_DONT_USE_LOW_POWER = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*
LAYOUT_STAMP_LOW_POWER = $(shell $(LAYOUT_EXE) -version) $(LAYOUT_DONT_USE_LOW_POWER)
# timer setting for the low-power tile's views
LAYOUT_VIEW_HOOK = tools/view_timer.tcl
define layout_flow
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(1) WORK_HOME=$(2) \
		OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(LAYOUT_THREADS) DONT_USE_CELLS='$(or $(5),$(LAYOUT_DONT_USE))' \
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
	gatesyn ref --top $(1) $(addprefix --lib ,$(filter %SEQ_RVT_SS_nldm_220123.lib %SIMPLE_RVT_SS_nldm_211120.lib.gz,$(EQUIVALENCE_LIBS))) \
		--remove-port scan_out --findings $(2)/inputs/reference.findings -o $(2)/inputs/reference.v $(3)
	cp $(4) $(2)/inputs/netlist.v
	cp -r $(5) $(2)/inputs/stages
	printf '%s\n' $(call equivalence_job,$(1),scan_en: 0,report.json) > $(2)/job.yaml
	cd $$(realpath $(2)) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -5 eqcheck.log; exit $$status
endef

# lines of a job file, each quoted for the shell
# $(1) top, $(2) held inputs, $(3) report
define equivalence_job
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
	"constants: {$(2)}" \
	"hints: ['inputs/stages']" \
	"threads: $(SYNTH_THREADS)" \
	"budget_wall_s: 900" \
	"report_json: $(3)"
endef

# the tile against a reference of other sources, with the straps free and at each setting
# $(1) work folder, $(2) reference sources, $(3) netlist, $(4) synthesis stages
# A setting gives edge_west and then edge_east. Every run is made whatever the one before it gave, and results.txt
# has a line for each: the setting, eqcheck's exit code, its verdict, the points compared, the seconds taken and the
# first output found to differ.
# The scan outputs stay on both sides, because the synthesized netlist ties them low as the RTL does.
STRAP_SETTINGS = free 00 01 10 11
define strap_equivalence
	rm -rf $(1) && mkdir -p $(1)/inputs
	gatesyn ref --top cgra_tile $(addprefix --lib ,$(filter %SEQ_RVT_SS_nldm_220123.lib %SIMPLE_RVT_SS_nldm_211120.lib.gz,$(EQUIVALENCE_LIBS))) \
		--findings $(1)/inputs/reference.findings -o $(1)/inputs/reference.v $(2) > $(1)/reference.log 2>&1
	cp $(3) $(1)/inputs/netlist.v
	cp -r $(4) $(1)/inputs/stages
	for setting in $(STRAP_SETTINGS); do \
		case $$setting in \
			free) held="scan_en: 0" ;; \
			*) held="scan_en: 0, edge_west: $${setting%?}, edge_east: $${setting#?}" ;; \
		esac; \
		printf '%s\n' $(call equivalence_job,cgra_tile,$$held,report_$$setting.json) > $(1)/job_$$setting.yaml; \
	done
	cd $$(realpath $(1)) && \
	printf '%-8s %-5s %-16s %-7s %-8s %s\n' setting exit verdict points seconds difference > results.txt && \
	for setting in $(STRAP_SETTINGS); do \
		eqcheck --config job_$$setting.yaml > eqcheck_$$setting.log 2>&1; \
		code=$$?; \
		python3 -c 'import json, sys; report = json.load(open(sys.argv[2])); \
			differences = report["comparison"]["differences"]; \
			print("%-8s %-5s %-16s %-7s %-8.1f %s" % (sys.argv[1], sys.argv[3], report["verdict"], \
			report["comparison"]["compare_points_compared"], report["resources"]["wall_s"], \
			differences[0]["golden"] if differences else "-"))' \
			$$setting report_$$setting.json $$code 2> /dev/null >> results.txt \
			|| printf '%-8s %-5s %s\n' $$setting $$code "no report" >> results.txt; \
		tail -1 eqcheck_$$setting.log | sed "s/^/$$setting: /"; \
	done; \
	cat results.txt
endef

# Only exit 0 is a proof: 2 is no answer, which a real difference can also end in.
# $(1) work folder
define strap_equivalence_proved
	awk 'NR > 1 && $$2 != 0 { failed++ } END { exit NR != $(words $(STRAP_SETTINGS)) + 1 || failed > 0 }' $(1)/results.txt
endef

# The bad case must be shown different, exit 1, at the planted output, with the straps free and at one setting or
# more.
# $(1) work folder, $(2) output that differs
define strap_equivalence_refuted
	awk '$$2 == 1 && $$6 == "$(2)" { if ($$1 == "free") free = 1; else set = 1 } END { exit !(free && set) }' \
		$(1)/results.txt
endef

# release 2.1 cluster: as the cluster, with the revision cells kept by their own script
# $(1) constraints, $(2) build folder, $(3) tile Liberty, $(4) sources
define synthesize_cluster_spares
	mkdir -p $(2)
	gatesyn --run-record $(2)/synth.run.json tools/cluster_spares_synth.tcl cgra_cluster $(1) $(2) $(SYNTH_THREADS) $(3) \
		$(4) > $(2)/synth.log 2>&1
	grep -E "FLOW-040|PROOF-001" $(2)/synth.log
endef
