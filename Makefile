include tools/tools.mk

# A failed recipe leaves no target behind, so the next run makes it again.
.DELETE_ON_ERROR:

# content stamps
# A stage's stamp lists the sha256 of each of its inputs and the tools' versions and settings. The stage depends on
# its stamp alone, and the stamp is rewritten only when that list changes, so a stage is redone when its inputs'
# content changes and never for a date. The previous stage's output is one of the inputs.
# $(1) stamp path without .sha256, $(2) input files, $(3) settings
define content_stamp_rule
$(1).sha256: $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) < /dev/null > $$@.new && printf '%s\n' '$(strip $(3))' >> $$@.new
	@if cmp -s $$@.new $$@; then \
		rm $$@.new; \
	else \
		echo "$$@: new inputs"; \
		test ! -f $$@ || diff $$@ $$@.new | sed -n 's/^> \([0-9a-f]\{64\}  \)\{0,1\}/  /p'; \
		mv $$@.new $$@; \
	fi
endef

content_stamp = $(eval $(call content_stamp_rule,$(1),$(2),$(3)))$(1).sha256

.PHONY: FORCE
FORCE:

include flow/cluster/cluster.mk
include scripts/checks.mk
include flow/shift_ir.mk
include eco/eco1.mk

# hand-off release
# The hand-off documents, the view checks and the stand-alone constraints describe one release: by default release
# 2.1.1, release 2.1's tile with the repaired cluster, from their sign-off runs. HANDOFF_RELEASE=2.1 gives release
# 2.1's, the tile and cluster with spare groups, HANDOFF_RELEASE=2.0 release 2.0's, the compact tile and cluster, and
# HANDOFF_RELEASE=1.3 release 1.3's, the low-power tile and the cluster after ECO 1 with it, each written to a folder
# and document sections of their own.
HANDOFF_RELEASE = 2.1.1
HANDOFF_CLUSTER_SDC = constraints/cluster_func.sdc
ifeq ($(HANDOFF_RELEASE),2.1.1)
HANDOFF = build/handoff
DOC_FOLDER = doc
DOC_TILE_DEF = build/tile_spares/6_final.def
DOC_TILE_NETLIST = build/tile_spares/6_final.v
DOC_TILE_CHAINS = build/tile_spares/scan_chains.tsv
DOC_TILE_VIEWS = build/tile_spares
DOC_TILE_PARASITICS = build/signoff/tile_spares/parasitics
DOC_CLUSTER_DEF = build/cluster_repair/6_final.def
DOC_CLUSTER_NETLIST = build/signoff/cluster_repair/layout/final.v
DOC_CLUSTER_CHAINS = build/cluster_repair/scan_chains.tsv
DOC_CLUSTER_VIEWS = build/cluster_repair
DOC_CLUSTER_PARASITICS = build/signoff/cluster_repair/parasitics
DOC_CLUSTER_CONFIG = signoff/cluster_repair.toml
HANDOFF_TILE_NETLIST = build/signoff/tile_spares/layout/final.v
HANDOFF_TILE_PARASITICS = build/signoff/tile_spares/parasitics
HANDOFF_TILE_VIEWS = build/tile_spares
HANDOFF_CLUSTER_NETLIST = build/signoff/cluster_repair/layout/final.v
HANDOFF_CLUSTER_PARASITICS = build/signoff/cluster_repair/parasitics
HANDOFF_TILE_TARGETS = tile-spares-final tile-spares-views
HANDOFF_CLUSTER_TARGET = cluster-repair-final
HANDOFF_CLUSTER_LAYOUT = build/cluster_repair/6_final.def
HANDOFF_CLUSTER_RESULTS = build/cluster_repair/orfs/results/asap7/cluster/base
HANDOFF_CLUSTER_SDC = constraints/cluster_repair_func.sdc
HANDOFF_SDC_NAME_cluster = cluster_repair
else ifeq ($(HANDOFF_RELEASE),2.1)
HANDOFF = build/handoff-2.1
DOC_FOLDER = doc/release_2_1
DOC_TILE_DEF = build/tile_spares/6_final.def
DOC_TILE_NETLIST = build/tile_spares/6_final.v
DOC_TILE_CHAINS = build/tile_spares/scan_chains.tsv
DOC_TILE_VIEWS = build/tile_spares
DOC_TILE_PARASITICS = build/signoff/tile_spares/parasitics
DOC_CLUSTER_DEF = build/cluster_spares/6_final.def
DOC_CLUSTER_NETLIST = build/signoff/cluster_spares/layout/final.v
DOC_CLUSTER_CHAINS = build/cluster_spares/scan_chains.tsv
DOC_CLUSTER_VIEWS = build/cluster_spares
DOC_CLUSTER_PARASITICS = build/signoff/cluster_spares/parasitics
DOC_CLUSTER_CONFIG = signoff/cluster_spares.toml
HANDOFF_TILE_NETLIST = build/signoff/tile_spares/layout/final.v
HANDOFF_TILE_PARASITICS = build/signoff/tile_spares/parasitics
HANDOFF_TILE_VIEWS = build/tile_spares
HANDOFF_CLUSTER_NETLIST = build/signoff/cluster_spares/layout/final.v
HANDOFF_CLUSTER_PARASITICS = build/signoff/cluster_spares/parasitics
HANDOFF_TILE_TARGETS = tile-spares-final tile-spares-views
HANDOFF_CLUSTER_TARGET = cluster-spares-final
HANDOFF_CLUSTER_LAYOUT = build/cluster_spares/6_final.def
HANDOFF_CLUSTER_RESULTS = build/cluster_spares/orfs/results/asap7/cluster/base
else ifeq ($(HANDOFF_RELEASE),2.0)
HANDOFF = build/handoff-2.0
DOC_FOLDER = doc/release_2_0
DOC_TILE_DEF = build/tile_compact/6_final.def
DOC_TILE_NETLIST = build/tile_compact/6_final.v
DOC_TILE_CHAINS = build/tile_compact/scan_chains.tsv
DOC_TILE_VIEWS = build/tile_compact
DOC_TILE_PARASITICS = build/signoff/tile_compact/parasitics
DOC_CLUSTER_DEF = build/cluster_compact/6_final.def
DOC_CLUSTER_NETLIST = build/signoff/cluster_compact/layout/final.v
DOC_CLUSTER_CHAINS = build/cluster_compact/scan_chains.tsv
DOC_CLUSTER_VIEWS = build/cluster_compact
DOC_CLUSTER_PARASITICS = build/signoff/cluster_compact/parasitics
DOC_CLUSTER_CONFIG = signoff/cluster_compact.toml
HANDOFF_TILE_NETLIST = build/signoff/tile_compact/layout/final.v
HANDOFF_TILE_PARASITICS = build/signoff/tile_compact/parasitics
HANDOFF_TILE_VIEWS = build/tile_compact
HANDOFF_CLUSTER_NETLIST = build/signoff/cluster_compact/layout/final.v
HANDOFF_CLUSTER_PARASITICS = build/signoff/cluster_compact/parasitics
HANDOFF_TILE_TARGETS = tile-compact-final tile-compact-views
HANDOFF_CLUSTER_TARGET = cluster-compact-final
HANDOFF_CLUSTER_LAYOUT = build/cluster_compact/6_final.def
HANDOFF_CLUSTER_RESULTS = build/cluster_compact/orfs/results/asap7/cluster/base
else
HANDOFF = build/handoff-1.3
DOC_FOLDER = doc/release_1_3
DOC_TILE_DEF = build/tile_low_power/6_final.def
DOC_TILE_NETLIST = build/tile_low_power/6_final.v
DOC_TILE_CHAINS = build/tile_low_power/scan_chains.tsv
DOC_TILE_VIEWS = build/tile_low_power
DOC_TILE_PARASITICS = build/signoff/tile_low_power/parasitics
DOC_CLUSTER_DEF = build/cluster_low_power/6_final.def
DOC_CLUSTER_NETLIST = build/signoff/cluster_low_power/layout/final.v
DOC_CLUSTER_VIEWS = build/cluster_low_power
DOC_CLUSTER_PARASITICS = build/signoff/cluster_low_power/parasitics
DOC_CLUSTER_CONFIG = signoff/cluster.toml
HANDOFF_TILE_NETLIST = build/signoff/tile_low_power/layout/final.v
HANDOFF_TILE_PARASITICS = build/signoff/tile_low_power/parasitics
HANDOFF_TILE_VIEWS = build/tile_low_power
HANDOFF_CLUSTER_NETLIST = build/signoff/cluster_low_power/layout/final.v
HANDOFF_CLUSTER_PARASITICS = build/signoff/cluster_low_power/parasitics
HANDOFF_TILE_TARGETS = tile-low-power-final tile-low-power-views
HANDOFF_CLUSTER_TARGET = cluster-low-power-final
HANDOFF_CLUSTER_LAYOUT = $(ECO1_BUILD)/6_final.def
HANDOFF_CLUSTER_RESULTS = $(ECO1_RESULTS)
endif
HANDOFF_SDC_ROOT = $(HANDOFF)
# Both releases' tiles carry clock gates, whose enable bound is in the low-power tile's constraints.
HANDOFF_SDC_NAME_tile = tile_low_power
include scripts/handoff.mk

# tile
TILE_RTL = $(shell python3 -c 'import json; print(*json.load(open("designs/tile.json"))["files"])')
TILE_BUILD = build/tile
TILE_FLOW = $(TILE_BUILD)/orfs
TILE_RESULTS = $(TILE_FLOW)/results/asap7/tile/base
TILE_CONFIG = flow/tile/config.mk

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-route tile-final tile-views tile-early tile-picture \
	tile-report tile-equivalence tile-signoff ci-tile clean-tile

# synthesis
tile-synth: $(TILE_BUILD)/synth.v

TILE_SYNTH_INPUTS = $(TILE_RTL) constraints/tile_func.sdc tools/synth.tcl

$(TILE_BUILD)/synth.v: $(call content_stamp,$(TILE_BUILD)/synth,$(TILE_SYNTH_INPUTS),$(SYNTH_STAMP))
	$(call synthesize,cgra_tile,constraints/tile_func.sdc,$(TILE_BUILD),$(TILE_RTL))

$(TILE_RESULTS)/1_2_yosys.v: $(TILE_BUILD)/synth.v
	mkdir -p $(TILE_RESULTS)
	cp $(TILE_BUILD)/synth.v $@
	cp constraints/tile_func.sdc $(TILE_RESULTS)/1_2_yosys.sdc

# layout stages, each kept as a database and a DEF
# Each stage's inputs are the previous stage's DEF, the flow settings and the scripts that the settings name for it.
TILE_FLOORPLAN_INPUTS = $(TILE_RESULTS)/1_2_yosys.v $(TILE_CONFIG) constraints/tile_func.sdc \
	$(addprefix flow/tile/,die_area.tcl pins.tcl pdn.tcl scan_swap.tcl write_def.tcl) flow/scan/swap.tcl
TILE_PLACE_INPUTS = $(TILE_BUILD)/2_floorplan.def $(TILE_CONFIG) flow/tile/scan_chains.tcl flow/scan/stitch.tcl
TILE_CTS_INPUTS = $(TILE_BUILD)/3_place.def $(TILE_CONFIG) flow/tile/post_cts.tcl flow/tile/strap_gates.tcl \
	constraints/tile_func.sdc
TILE_ROUTE_INPUTS = $(TILE_BUILD)/4_cts.def $(TILE_CONFIG) flow/tile/route_eco.tcl constraints/tile_func.sdc
TILE_FINAL_INPUTS = $(TILE_BUILD)/5_route.def $(TILE_CONFIG)

tile-floorplan: $(TILE_BUILD)/2_floorplan.def

tile-place: $(TILE_BUILD)/3_place.def tile-report tile-picture

tile-cts: $(TILE_BUILD)/4_cts.def

tile-route: $(TILE_BUILD)/5_route.def

tile-final: $(TILE_BUILD)/6_final.def

$(TILE_BUILD)/2_floorplan.def: $(call content_stamp,$(TILE_BUILD)/2_floorplan,$(TILE_FLOORPLAN_INPUTS),$(LAYOUT_STAMP))
	$(call layout_flow,$(TILE_CONFIG),$(TILE_FLOW),$(TILE_RESULTS),do-1_synth do-floorplan)
	ODB_FILE=$(TILE_RESULTS)/2_floorplan.odb DEF_FILE=$@ $(call layout_script,flow/tile/write_def.tcl,$(TILE_BUILD)/2_floorplan_def.log)

$(TILE_BUILD)/3_place.def: $(call content_stamp,$(TILE_BUILD)/3_place,$(TILE_PLACE_INPUTS),$(LAYOUT_STAMP))
	$(call layout_flow,$(TILE_CONFIG),$(TILE_FLOW),$(TILE_RESULTS),do-place)
	ODB_FILE=$(TILE_RESULTS)/3_place.odb DEF_FILE=$@ $(call layout_script,flow/tile/write_def.tcl,$(TILE_BUILD)/3_place_def.log)

$(TILE_BUILD)/4_cts.def: $(call content_stamp,$(TILE_BUILD)/4_cts,$(TILE_CTS_INPUTS),$(LAYOUT_STAMP))
	$(call layout_flow,$(TILE_CONFIG),$(TILE_FLOW),$(TILE_RESULTS),do-cts)
	ODB_FILE=$(TILE_RESULTS)/4_cts.odb DEF_FILE=$@ $(call layout_script,flow/tile/write_def.tcl,$(TILE_BUILD)/4_cts_def.log)

$(TILE_BUILD)/5_route.def: $(call content_stamp,$(TILE_BUILD)/5_route,$(TILE_ROUTE_INPUTS),$(LAYOUT_STAMP))
	$(call layout_flow,$(TILE_CONFIG),$(TILE_FLOW),$(TILE_RESULTS),do-route)
	ODB_FILE=$(TILE_RESULTS)/5_route.odb DEF_FILE=$@ $(call layout_script,flow/tile/write_def.tcl,$(TILE_BUILD)/5_route_def.log)

$(TILE_BUILD)/6_final.def: $(call content_stamp,$(TILE_BUILD)/6_final,$(TILE_FINAL_INPUTS),$(LAYOUT_STAMP))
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
# The cluster reads these views where they stand and never builds them, so the rule's target is the SDC that they
# are written from, which no other rule names.
TILE_VIEW_INPUTS = $(TILE_BUILD)/6_final.def flow/tile/views.tcl constraints/tile_func.sdc

tile-views: $(TILE_BUILD)/views.sdc

$(TILE_BUILD)/views.sdc: $(call content_stamp,$(TILE_BUILD)/views,$(TILE_VIEW_INPUTS),$(LAYOUT_STAMP))
	sed '/set_driving_cell/d' constraints/tile_func.sdc > $@
	for corner in SS TT FF; do \
		TILE_SCAN_EN_FREE=1 VIEW_CORNER=$$corner STAGE_DB=$(TILE_RESULTS)/6_final.odb \
		STAGE_SPEF=$(TILE_RESULTS)/6_final.spef VIEW_SDC=$@ \
		VIEW_LIB=$(TILE_BUILD)/cgra_tile_$$corner.lib VIEW_LEF=$(TILE_BUILD)/cgra_tile.lef \
		$(call layout_script,flow/tile/views.tcl,$(TILE_BUILD)/views_$$corner.log) || exit 1; \
	done

# placed netlist against the RTL
tile-equivalence: $(TILE_BUILD)/3_place.def
	STAGE_DB=$(TILE_RESULTS)/3_place.odb NETLIST=$(TILE_BUILD)/3_place.v \
		$(call layout_script,flow/tile/equivalence_netlist.tcl,$(TILE_BUILD)/3_place_netlist.log)
	$(call equivalence_check,cgra_tile,$(TILE_BUILD)/equivalence,$(TILE_RTL),$(TILE_BUILD)/3_place.v,$(TILE_BUILD)/stages)

# the restructured switch box against the frozen one
# The reference is the tile with the switch box and tile of the RTL freeze, which tests/cases keeps. The synthesized
# tile must equal it with the straps free and at each of their four settings. The bad case gates one bit of the east
# feed-through with the wrong strap, and its proof must fail.
SWITCH_PROOF_BUILD = build/eqproof
FROZEN_TILE_RTL = $(patsubst rtl/cgra_tile.sv,tests/cases/frozen_tile/cgra_tile.sv,\
	$(patsubst rtl/cgra_switch_box.sv,tests/cases/frozen_tile/cgra_switch_box.sv,$(TILE_RTL)))
BAD_TILE_RTL = $(patsubst rtl/cgra_switch_box.sv,tests/cases/frozen_tile_bad/cgra_switch_box.sv,$(TILE_RTL))
BAD_TILE_SYNTH_INPUTS = $(BAD_TILE_RTL) constraints/tile_func.sdc tools/synth.tcl

.PHONY: prove-switch-box try-prove-switch-box-bad

prove-switch-box: $(TILE_BUILD)/synth.v
	$(call strap_equivalence,$(SWITCH_PROOF_BUILD)/proof,$(FROZEN_TILE_RTL),$(TILE_BUILD)/synth.v,$(TILE_BUILD)/stages)
	$(call strap_equivalence_proved,$(SWITCH_PROOF_BUILD)/proof)

$(SWITCH_PROOF_BUILD)/bad/synth.v: $(call content_stamp,$(SWITCH_PROOF_BUILD)/bad/synth,$(BAD_TILE_SYNTH_INPUTS),$(SYNTH_STAMP))
	$(call synthesize,cgra_tile,constraints/tile_func.sdc,$(SWITCH_PROOF_BUILD)/bad,$(BAD_TILE_RTL))

try-prove-switch-box-bad: $(SWITCH_PROOF_BUILD)/bad/synth.v
	$(call strap_equivalence,$(SWITCH_PROOF_BUILD)/bad_proof,$(FROZEN_TILE_RTL),$<,$(SWITCH_PROOF_BUILD)/bad/stages)
	$(call strap_equivalence_refuted,$(SWITCH_PROOF_BUILD)/bad_proof,e_out_data[0])

# sign-off
# A release run adds SIGNOFF_FLAGS=--release, so that nothing may stay open. It compares its figures with
# runs/signoff.csv, which a run of its own must have written with --record beforehand.
SIGNOFF_CORES = 4
SIGNOFF_FLAGS =

tile-early: $(TILE_BUILD)/3_place.def
	signoff run signoff/tile.toml -j $(SIGNOFF_CORES) --early $(TILE_BUILD)/3_place.def

tile-signoff: $(TILE_BUILD)/6_final.def
	signoff run signoff/tile.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

ci-tile: tile-synth tile-place tile-early tile-equivalence

clean-tile:
	rm -rf $(TILE_BUILD)

# cluster sign-off, after the tile's whole run
.PHONY: cluster-signoff

cluster-signoff: $(CLUSTER_BUILD)/6_final.def
	signoff run signoff/cluster.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# steps of ci and signoff
# Each step is a make call of its own, so a level reads the views that an earlier step wrote, and every step runs
# even after another has failed. A step's output goes to its log, and its result and time to steps.txt. Given
# STEP_DEADLINE, in seconds since 1970, a step still running then is stopped and later ones are not started;
# without it a step has ten days.
.PHONY: step-lane

step-lane:
	@for step in $(STEPS); do \
		log=$(STEP_BUILD)/$$step.log; \
		start=$$(date +%s); \
		left=$$(($(or $(STEP_DEADLINE),start + 864000) - start)); \
		if [ $$left -le 0 ]; then \
			echo "not started: the time limit has passed" > $$log; \
			result=FAIL; \
		elif timeout $$left $(MAKE) --no-print-directory --keep-going $$step > $$log 2>&1; then \
			result=pass; \
		else \
			result=FAIL; \
		fi; \
		seconds=$$(($$(date +%s) - start)); \
		printf '%-24s %-4s %5d s\n' $$step $$result $$seconds | tee -a $(STEP_BUILD)/steps.txt; \
		test $$result = pass || tail -15 $$log | sed 's/^/    /'; \
	done

# A step with no line in steps.txt did not finish and counts as failed.
# $(1) step folder, $(2) steps in order
define count_steps
	@passed=0; \
	failed=0; \
	for step in $(2); do \
		if grep -q "^$$step  *pass " $(1)/steps.txt; then \
			passed=$$((passed + 1)); \
		else \
			failed=$$((failed + 1)); \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

# continuous integration
# Three lanes run side by side, each in its own order: the sign-off command on the sources of both levels, the
# released flow of both levels through placement with its checks, and the cluster's bench with the low-power and
# compact derivatives. Every step ends within CI_MINUTES, which leaves ten minutes of the three-hour limit for the
# checkout and packages.
SIGNOFF_RUNS = build/signoff-runs
CI_BUILD = build/ci
CI_MINUTES = 170
CI_TILE_STEPS = ci-lock ci-tile-low-power ci-tile-bench ci-tile-mutants test-checks ci-cluster-mutants
CI_FLOW_STEPS = tile-synth tile-place ci-tile-early tile-equivalence check-floorplan-tile cluster-place \
	ci-cluster-early check-floorplan-cluster ci-repair-bench
# Release 2.1's tile is routed for its views, which the repaired cluster's placement reads. Release 2.0's and 2.1's
# cluster steps left CI with their successors, which run the same flow; make signoff still rebuilds their layouts
# byte for byte. The repair's bench runs with coverage and mutants on its patched copy, and its two own checks with
# their bad cases (the reset bounds' needs release 2.1's synthesized cluster). The capture bench runs on both
# clusters' RTL after them, since it reads the patched copy too; its bad case is among test-checks.
CI_SPARES_STEPS = tile-spares-place tile-spares-early tile-spares-equivalence tile-spares-final tile-spares-views \
	cluster-repair-place cluster-repair-early check-floorplan-repair check-reset-bounds cluster-spares-synth \
	try-reset-bounds-bad check-ring-view try-ring-view-bad check-capture
CI_CLUSTER_STEPS = ci-cluster-bench tile-low-power-place tile-low-power-early ci-eco1-bench $(CI_SPARES_STEPS)
CI_STEPS = $(CI_TILE_STEPS) $(CI_CLUSTER_STEPS) $(CI_FLOW_STEPS)

.PHONY: ci ci-lock ci-tile-low-power ci-tile-bench ci-cluster-bench ci-tile-mutants ci-cluster-mutants ci-repair-bench ci-tile-early \
	ci-cluster-early

ci:
	rm -rf $(CI_BUILD)
	mkdir -p $(CI_BUILD)
	@deadline=$$(($$(date +%s) + $(CI_MINUTES) * 60)); \
	for steps in "$(CI_TILE_STEPS)" "$(CI_CLUSTER_STEPS)" "$(CI_FLOW_STEPS)"; do \
		$(MAKE) --no-print-directory step-lane STEP_BUILD=$(CI_BUILD) STEPS="$$steps" STEP_DEADLINE=$$deadline & \
	done; \
	wait
	$(call count_steps,$(CI_BUILD),$(CI_STEPS))

ci-lock:
	signoff lock

# The low-power tile's configuration, read with its design and the lock; its bench is the tile's.
ci-tile-low-power:
	signoff run signoff/tile_low_power.toml -j $(SIGNOFF_CORES) --only lock,design --out $(SIGNOFF_RUNS)/tile-low-power-design

ci-tile-bench:
	signoff run signoff/tile.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage --out $(SIGNOFF_RUNS)/tile-bench

ci-cluster-bench:
	signoff run signoff/cluster.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage --out $(SIGNOFF_RUNS)/cluster-bench

# A miss that signoff/pending lists leaves the run open, which exits 0 and so passes here.
ci-tile-mutants:
	signoff run signoff/tile.toml -j $(SIGNOFF_CORES) --only mutants --out $(SIGNOFF_RUNS)/tile-mutants

ci-cluster-mutants:
	signoff run signoff/cluster.toml -j $(SIGNOFF_CORES) --only mutants --out $(SIGNOFF_RUNS)/cluster-mutants

# the repaired cluster's bench on its patched copy, with the tile's views that its design check names
ci-repair-bench: cluster-repair-sources
	signoff run signoff/cluster_repair.toml -j $(SIGNOFF_CORES) $(CLUSTER_R_SIGNOFF_VARS) \
		--only lock,design,bench,coverage,mutants --out $(SIGNOFF_RUNS)/repair-bench

ci-tile-early: $(TILE_BUILD)/3_place.def
	signoff run signoff/tile.toml -j $(SIGNOFF_CORES) --early $(TILE_BUILD)/3_place.def --out $(SIGNOFF_RUNS)/tile-early

# The cluster is placed with the tile views that the cluster's flow chose, which its early run then reads.
CI_CLUSTER_VIEWS = $(CLUSTER_TILE_LEF) $(foreach corner,SS TT FF,$(CLUSTER_TILE_VIEWS)/cgra_tile_$(corner).lib)

ci-cluster-early: $(CLUSTER_BUILD)/3_place.def $(CI_CLUSTER_VIEWS)
	signoff run signoff/cluster.toml -j $(SIGNOFF_CORES) --early $(CLUSTER_BUILD)/3_place.def \
		-D tile_views=$(CLUSTER_TILE_VIEWS) --out $(SIGNOFF_RUNS)/cluster-early

# sign-off of every level from a clean checkout
# Every layout is rebuilt and each earlier release's final DEFs are compared byte for byte with the ones that it
# signed off. SIGNOFF_RELEASE picks the release whose sign-offs and own checks then run, one sign-off at a time.
# Release 1.3 is the low-power tile and the cluster after ECO 1 with it; release 2.0 is the compact derivative, with
# its IR runs at both bump phases, its views and their checks; release 2.1 is the derivative with spare groups and
# revision cells, with its trial changes as well; release 2.1.1 is release 2.1's tile with the repaired cluster. A
# level is built after the views that it reads.
SIGNOFF_RELEASE = 2.1.1
SIGNOFF_LAYOUT_STEPS = tile-final tile-views cluster-final eco1-sources eco1-synth eco1-final release-1.2-layouts \
	tile-low-power-final tile-low-power-views cluster-low-power-final
SIGNOFF_STEPS_1.3 = $(SIGNOFF_LAYOUT_STEPS) tile-low-power-insertion tile-low-power-signoff \
	cluster-low-power-signoff tile-low-power-gate-enables check-floorplan-tile-low-power low-power-checks \
	low-power-shift-ir low-power-drop-maps
SIGNOFF_STEPS_2.0 = $(SIGNOFF_LAYOUT_STEPS) release-1.3-layouts tile-compact-final tile-compact-views \
	cluster-compact-final tile-compact-signoff cluster-compact-signoff tile-compact-gate-enables \
	check-floorplan-compact compact-checks compact-ir-phases compact-drop-maps views-2.0
SIGNOFF_STEPS_2.1 = $(SIGNOFF_LAYOUT_STEPS) release-1.3-layouts tile-compact-final tile-compact-views \
	cluster-compact-final release-2.0-layouts tile-spares-final tile-spares-views cluster-spares-final \
	tile-spares-signoff cluster-spares-signoff tile-spares-gate-enables check-floorplan-spares spares-checks \
	spares-flat-boundary spares-ir-phases spares-drop-maps tile-spares-trial-signoff cluster-spares-trial-signoff \
	views-2.1
SIGNOFF_STEPS_2.1.1 = $(SIGNOFF_LAYOUT_STEPS) release-1.3-layouts tile-compact-final tile-compact-views \
	cluster-compact-final release-2.0-layouts tile-spares-final tile-spares-views cluster-spares-final \
	release-2.1-layouts cluster-repair-final tile-spares-signoff cluster-repair-signoff tile-spares-gate-enables \
	check-floorplan-repair repair-checks check-reset-bounds check-capture repair-flat-boundary repair-ir-phases \
	repair-drop-maps handoff-checks
SIGNOFF_STEPS = $(SIGNOFF_STEPS_$(SIGNOFF_RELEASE))
SIGNOFF_BUILD = build/signoff-steps-$(SIGNOFF_RELEASE)

.PHONY: signoff signoff-release-1.2 signoff-release-1.3 signoff-release-2.0 signoff-release-2.1 release-1.2-layouts \
	release-1.3-layouts release-2.0-layouts release-2.1-layouts \
	handoff-checks

signoff:
	rm -rf $(SIGNOFF_BUILD)
	mkdir -p $(SIGNOFF_BUILD)
	@$(MAKE) --no-print-directory step-lane STEP_BUILD=$(SIGNOFF_BUILD) STEPS="$(SIGNOFF_STEPS)"
	$(call count_steps,$(SIGNOFF_BUILD),$(SIGNOFF_STEPS))

signoff-release-1.3 signoff-release-2.0 signoff-release-2.1: signoff-release-%:
	$(MAKE) --no-print-directory signoff SIGNOFF_RELEASE=$*

# release 1.2's layouts, byte for byte
# Each level is made in a call of its own: the cluster takes the tile's views only if they exist when make starts.
release-1.2-layouts:
	$(MAKE) --no-print-directory tile-final tile-views
	$(MAKE) --no-print-directory cluster-final
	$(MAKE) --no-print-directory eco1-sources eco1-synth eco1-final
	sha256sum -c runs/release_1_2_layouts.sha256

# release 1.3's layouts, byte for byte, once make signoff has built them
release-1.3-layouts:
	sha256sum -c runs/release_1_3_layouts.sha256

# release 2.0's layouts, byte for byte, once make signoff has built them
release-2.0-layouts:
	sha256sum -c runs/release_2_0_layouts.sha256

# release 2.1's layouts, byte for byte, once make signoff has built them
release-2.1-layouts:
	sha256sum -c runs/release_2_1_layouts.sha256

# the default release's views, stand-alone constraints and view checks, as make signoff runs them
handoff-checks:
	$(MAKE) --no-print-directory views check-handoff-sdc check-views

# release 1.2's sign-off runs and checks, on the layouts that make signoff has built
SIGNOFF_RELEASE_1_2_BUILD = build/signoff-steps-1.2
SIGNOFF_RELEASE_1_2_STEPS = release-1.2-layouts tile-signoff cluster-signoff eco1-signoff checks eco1-checks shift-ir \
	eco1-shift-ir drop-maps

signoff-release-1.2:
	rm -rf $(SIGNOFF_RELEASE_1_2_BUILD)
	mkdir -p $(SIGNOFF_RELEASE_1_2_BUILD)
	@$(MAKE) --no-print-directory step-lane STEP_BUILD=$(SIGNOFF_RELEASE_1_2_BUILD) STEPS="$(SIGNOFF_RELEASE_1_2_STEPS)"
	$(call count_steps,$(SIGNOFF_RELEASE_1_2_BUILD),$(SIGNOFF_RELEASE_1_2_STEPS))

# hand-off views of both levels
.PHONY: views views-1.3 views-2.0 views-2.1 tile-handoff cluster-handoff

# The stand-alone constraints, the sign-off netlists and each corner's parasitics are written into the folders
# after the views.
views: tile-handoff cluster-handoff
	$(MAKE) --no-print-directory handoff-sdc HANDOFF_RELEASE=$(HANDOFF_RELEASE)

# release 1.3's views, constraints and view checks in a folder of their own, and its scan and integration tables
views-1.3:
	$(MAKE) --no-print-directory views check-handoff-sdc check-views scan-description integration-description \
		HANDOFF_RELEASE=1.3 CHECKS_BUILD=build/checks/release_1_3

# release 2.1's views, constraints and view checks in a folder of their own, and its scan and integration tables
views-2.1:
	$(MAKE) --no-print-directory views check-handoff-sdc check-views scan-description integration-description \
		spare-leaves HANDOFF_RELEASE=2.1 CHECKS_BUILD=build/checks/release_2_1

# release 2.0's views, constraints and view checks in a folder of their own, and its scan and integration tables
views-2.0:
	$(MAKE) --no-print-directory views check-handoff-sdc check-views scan-description integration-description \
		HANDOFF_RELEASE=2.0 CHECKS_BUILD=build/checks/release_2_0

TILE_VIEWS = $(TILE_BUILD)/cgra_tile.lef $(foreach corner,SS TT FF,$(TILE_BUILD)/cgra_tile_$(corner).lib)
HANDOFF_TILE_BUILD = $(HANDOFF_TILE_VIEWS)
HANDOFF_TILE_FILES = $(HANDOFF_TILE_BUILD)/cgra_tile.lef \
	$(foreach corner,SS TT FF,$(HANDOFF_TILE_BUILD)/cgra_tile_$(corner).lib)

tile-handoff: $(HANDOFF_TILE_TARGETS)
	rm -rf $(HANDOFF)/tile
	mkdir -p $(HANDOFF)/tile
	cp $(HANDOFF_TILE_BUILD)/6_final.gds $(HANDOFF)/tile/cgra_tile.gds
	cp $(HANDOFF_TILE_FILES) $(HANDOFF)/tile/

# the cluster's timing views and abstract, one corner a session, from the functional constraints
# Release 1.3's cluster is ECO 1's layout, so its views are written from the ECO's database with the low-power
# tile's views inside; release 2.0's from the compact cluster's with the compact tile's.
HANDOFF_CLUSTER_BUILD = $(DOC_CLUSTER_VIEWS)
CLUSTER_VIEWS = $(HANDOFF_CLUSTER_BUILD)/cgra_cluster.lef \
	$(foreach corner,SS TT FF,$(HANDOFF_CLUSTER_BUILD)/cgra_cluster_$(corner).lib)
CLUSTER_VIEW_INPUTS = $(HANDOFF_CLUSTER_LAYOUT) flow/cluster/views.tcl $(HANDOFF_CLUSTER_SDC) \
	$(HANDOFF_TILE_FILES)

$(CLUSTER_VIEWS) &: $(call content_stamp,$(HANDOFF_CLUSTER_BUILD)/views,$(CLUSTER_VIEW_INPUTS),$(LAYOUT_STAMP))
	sed '/set_driving_cell/d' $(HANDOFF_CLUSTER_SDC) > $(HANDOFF_CLUSTER_BUILD)/views.sdc
	for corner in SS TT FF; do \
		VIEW_CORNER=$$corner STAGE_DB=$(HANDOFF_CLUSTER_RESULTS)/6_final.odb \
		STAGE_SPEF=$(HANDOFF_CLUSTER_RESULTS)/6_final.spef \
		VIEW_SDC=$(HANDOFF_CLUSTER_BUILD)/views.sdc TILE_VIEW_LIB=$(HANDOFF_TILE_BUILD)/cgra_tile_$$corner.lib \
		VIEW_LIB=$(HANDOFF_CLUSTER_BUILD)/cgra_cluster_$$corner.lib VIEW_LEF=$(HANDOFF_CLUSTER_BUILD)/cgra_cluster.lef \
		$(call layout_script,flow/cluster/views.tcl,$(HANDOFF_CLUSTER_BUILD)/views_$$corner.log) || exit 1; \
	done

cluster-handoff: $(CLUSTER_VIEWS) $(HANDOFF_CLUSTER_TARGET)
	rm -rf $(HANDOFF)/cluster
	mkdir -p $(HANDOFF)/cluster
	cp $(HANDOFF_CLUSTER_BUILD)/6_final.gds $(HANDOFF)/cluster/cgra_cluster.gds
	cp $(CLUSTER_VIEWS) $(HANDOFF)/cluster/

include flow/tile_low_power/tile_low_power.mk
include flow/tile_compact/tile_compact.mk
include flow/cluster_compact/cluster_compact.mk
include flow/tile_spares/tile_spares.mk
include flow/cluster_spares/cluster_spares.mk
include flow/cluster_repair/cluster_repair.mk
include scripts/spare_checks.mk
include scripts/repair_checks.mk
