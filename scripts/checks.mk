include tools/checks_tools.mk

CHECKS_BUILD = build/checks
CHECK_THREADS = 2
CHECK_PYTHON = python3 -B
CHECK_OPENROAD = openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit
CHECK_PLATFORM = $(FLOW_HOME)/platforms/asap7
CHECK_LEFS = $(CHECK_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavour,R L SL,$(CHECK_PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)

# the specification's targets that sign-off does not measure
SLVT_LIMIT_PERCENT = 28
HOLD_BUFFER_LIMIT_PERCENT = 8

# layouts, netlists and parasitics of both levels
# Placed layouts serve the floorplan check. Final netlists and parasitics are the ones that sign-off writes for each
# level; until they exist, the chain and threshold checks read the latest layout.
CHECK_TILE_FLOORPLAN = build/tile/2_floorplan.def
CHECK_TILE_PLACED = build/tile/3_place.def
CHECK_CLUSTER_PLACED = build/cluster/3_place.def
CHECK_TILE_FINAL = build/tile/6_final.def
CHECK_CLUSTER_FINAL = build/cluster/6_final.def
CHECK_TILE_LAYOUT = $(firstword $(wildcard $(CHECK_TILE_FINAL)) $(CHECK_TILE_PLACED))
CHECK_CLUSTER_LAYOUT = $(firstword $(wildcard $(CHECK_CLUSTER_FINAL)) $(CHECK_CLUSTER_PLACED))
CHECK_TILE_NETLIST = build/signoff/tile/layout/final.v
CHECK_CLUSTER_NETLIST = build/signoff/cluster/layout/final.v
CHECK_TILE_SPEF = $(firstword $(wildcard build/signoff/tile/parasitics/*.spef))
CHECK_CLUSTER_SPEF = $(firstword $(wildcard build/signoff/cluster/parasitics/*.spef))
CHECK_TILE_CHAINS = build/tile/scan_chains.tsv
CHECK_CLUSTER_CHAINS = build/cluster/scan_chains.tsv

# the tile views that the cluster's flow reads
CHECK_TILE_VIEW_LEF = $(or $(CLUSTER_TILE_LEF),$(firstword $(wildcard build/tile/cgra_tile.lef) \
	build/cluster/abstract/cgra_tile.lef))
CHECK_TILE_VIEW_LIBERTY = $(or $(CLUSTER_TILE_SLOW_LIB),$(firstword $(wildcard build/tile/cgra_tile_SS.lib) \
	build/cluster/abstract/cgra_tile_SS.lib))

# a check's log, less the tools' own information lines
check_log = grep -v -e '^\[INFO' -e '^\[WARNING STA-0349' $(1)

.PHONY: checks check-floorplan check-floorplan-tile check-floorplan-cluster check-chains check-shift check-vt-share \
	check-hold-buffers check-clock-figures check-flat-timing check-hold-difference check-reset-x check-reset-x-netlist \
	try-clock-figures try-flat-timing try-flat-parasitics-guard flat-boundary check-timer-inputs test-checks scan-description integration-description check-views check-views-lef \
	check-views-liberty

checks: check-floorplan check-chains check-shift check-vt-share check-hold-buffers check-clock-figures \
	check-flat-timing check-hold-difference check-reset-x check-reset-x-netlist

# floorplan and scan targets on the placed layout
check-floorplan: check-floorplan-tile check-floorplan-cluster

check-floorplan-tile:
	mkdir -p $(CHECKS_BUILD)/floorplan
	CHECK_LEVEL=tile CHECK_DEF=$(CHECK_TILE_PLACED) CHECK_FLOORPLAN_DEF=$(CHECK_TILE_FLOORPLAN) CHECK_CONFIG=flow/tile/config.mk \
		CHECK_LEFS="$(CHECK_LEFS)" \
		$(CHECK_OPENROAD) scripts/floorplan.tcl > $(CHECKS_BUILD)/floorplan/tile.log 2>&1; \
		status=$$?; $(call check_log,$(CHECKS_BUILD)/floorplan/tile.log); exit $$status

check-floorplan-cluster:
	mkdir -p $(CHECKS_BUILD)/floorplan
	CHECK_LEVEL=cluster CHECK_DEF=$(CHECK_CLUSTER_PLACED) CHECK_CONFIG=flow/cluster/config.mk \
		CHECK_LEFS="$(CHECK_LEFS) $(CHECK_TILE_VIEW_LEF)" CHECK_TILE_CHAIN_FILE=$(CHECK_TILE_CHAINS) \
		$(CHECK_OPENROAD) scripts/floorplan.tcl > $(CHECKS_BUILD)/floorplan/cluster.log 2>&1; \
		status=$$?; $(call check_log,$(CHECKS_BUILD)/floorplan/cluster.log); exit $$status

# chains of the cluster, and the chain table of the integration notes
CHECK_CHAIN_TILE_DESIGN = $(firstword $(wildcard $(CHECK_TILE_NETLIST)) $(CHECK_TILE_LAYOUT))
CHECK_CHAIN_CLUSTER_DESIGN = $(firstword $(wildcard $(CHECK_CLUSTER_NETLIST)) $(CHECK_CLUSTER_LAYOUT))
CHECK_CHAIN_ARGUMENTS = --package rtl/cgra_pkg.sv --tile-chains $(CHECK_TILE_CHAINS) \
	--cluster-chains $(CHECK_CLUSTER_CHAINS) --tile-netlist $(CHECK_CHAIN_TILE_DESIGN) \
	--cluster-netlist $(CHECK_CHAIN_CLUSTER_DESIGN)

check-chains:
	mkdir -p $(CHECKS_BUILD)/chains
	$(CHECK_PYTHON) scripts/chains.py $(CHECK_CHAIN_ARGUMENTS) --csv $(CHECKS_BUILD)/chains/scan_chains.csv

# shift simulation on the final netlists
# Until sign-off has written them, netlists are written from the placed layouts. The chain table is taken whatever
# the chain check's verdict, so that a length fault does not hide a broken hop.
CHECK_SHIFT = $(CHECKS_BUILD)/shift
CHECK_SHIFT_TILE_NETLIST = $(if $(wildcard $(CHECK_TILE_NETLIST)),$(CHECK_TILE_NETLIST),$(CHECK_SHIFT)/tile.v)
CHECK_SHIFT_CLUSTER_NETLIST = $(if $(wildcard $(CHECK_CLUSTER_NETLIST)),$(CHECK_CLUSTER_NETLIST),$(CHECK_SHIFT)/cluster.v)

$(CHECK_SHIFT)/tile.v: $(CHECK_TILE_LAYOUT)
	mkdir -p $(CHECK_SHIFT)
	CHECK_DEF=$< CHECK_NETLIST=$@ CHECK_LEFS="$(CHECK_LEFS)" \
		$(CHECK_OPENROAD) scripts/write_netlist.tcl > $(CHECK_SHIFT)/tile_netlist.log 2>&1

$(CHECK_SHIFT)/cluster.v: $(CHECK_CLUSTER_LAYOUT)
	mkdir -p $(CHECK_SHIFT)
	CHECK_DEF=$< CHECK_NETLIST=$@ CHECK_LEFS="$(CHECK_LEFS) $(CHECK_TILE_VIEW_LEF)" \
		$(CHECK_OPENROAD) scripts/write_netlist.tcl > $(CHECK_SHIFT)/cluster_netlist.log 2>&1

$(CHECKS_BUILD)/cells/cells.f: scripts/cell_models.py
	$(CHECK_PYTHON) scripts/cell_models.py $(CHECKS_BUILD)/cells

check-shift: $(CHECKS_BUILD)/cells/cells.f $(CHECK_SHIFT_TILE_NETLIST) $(CHECK_SHIFT_CLUSTER_NETLIST)
	mkdir -p $(CHECK_SHIFT)
	rm -f $(CHECK_SHIFT)/chains.csv
	$(CHECK_PYTHON) scripts/chains.py --package rtl/cgra_pkg.sv --tile-chains $(CHECK_TILE_CHAINS) \
		--cluster-chains $(CHECK_CLUSTER_CHAINS) --tile-netlist $(CHECK_SHIFT_TILE_NETLIST) \
		--cluster-netlist $(CHECK_SHIFT_CLUSTER_NETLIST) --csv $(CHECK_SHIFT)/chains.csv > $(CHECK_SHIFT)/chains.log \
		|| test -s $(CHECK_SHIFT)/chains.csv
	$(CHECK_PYTHON) scripts/shift_bench.py $(CHECK_SHIFT)/chains.csv $(CHECK_SHIFT)/shift_chains.svh
	cat $(CHECKS_BUILD)/cells/cells.f > $(CHECK_SHIFT)/files.f
	echo $(CHECK_SHIFT_TILE_NETLIST) $(CHECK_SHIFT_CLUSTER_NETLIST) tests/shift_tb.sv | tr ' ' '\n' >> $(CHECK_SHIFT)/files.f
	$(call check_simulate_netlist,$(CHECK_SHIFT)/files.f,shift_tb,$(CHECK_SHIFT)) > $(CHECK_SHIFT)/simulation.log 2>&1; \
		status=$$?; grep '^shift\|ERROR' $(CHECK_SHIFT)/simulation.log; exit $$status

# threshold share at each level
CHECK_VT_TILE = $(firstword $(wildcard $(CHECK_TILE_NETLIST)) $(CHECK_TILE_LAYOUT))
CHECK_VT_CLUSTER = $(firstword $(wildcard $(CHECK_CLUSTER_NETLIST)) $(CHECK_CLUSTER_LAYOUT))

check-vt-share:
	$(CHECK_PYTHON) scripts/vt_share.py tile $(CHECK_VT_TILE) --top cgra_tile --max-percent $(SLVT_LIMIT_PERCENT)
	$(CHECK_PYTHON) scripts/vt_share.py cluster $(CHECK_VT_CLUSTER) --top cgra_cluster --macro cgra_tile \
		--max-percent $(SLVT_LIMIT_PERCENT)

# hold buffers at each level, on the routed layouts
check-hold-buffers:
	$(CHECK_PYTHON) scripts/hold_buffers.py tile $(CHECK_TILE_FINAL) $(addprefix --lef ,$(CHECK_LEFS)) \
		--max-percent $(HOLD_BUFFER_LIMIT_PERCENT)
	$(CHECK_PYTHON) scripts/hold_buffers.py cluster $(CHECK_CLUSTER_FINAL) $(addprefix --lef ,$(CHECK_LEFS)) \
		--macro cgra_tile --max-percent $(HOLD_BUFFER_LIMIT_PERCENT)

# utilization, skew and insertion delay for the README
check-clock-figures:
	mkdir -p $(CHECKS_BUILD)/clock_figures
	CLOCK_LEVEL=tile CLOCK_DEF=$(CHECK_TILE_FINAL) \
		CLOCK_SDC=constraints/tile_func.sdc CLOCK_PLATFORM=$(CHECK_PLATFORM) CLOCK_SPEF=$(CHECK_TILE_SPEF) \
		$(CHECK_OPENROAD) scripts/clock_figures.tcl > $(CHECKS_BUILD)/clock_figures/tile.log 2>&1; \
		status=$$?; $(call check_log,$(CHECKS_BUILD)/clock_figures/tile.log); exit $$status
	CLOCK_LEVEL=cluster CLOCK_DEF=$(CHECK_CLUSTER_FINAL) CLOCK_SDC=constraints/$(CHECK_CLUSTER_SDC_NAME)_func.sdc \
		CLOCK_PLATFORM=$(CHECK_PLATFORM) CLOCK_SPEF=$(CHECK_CLUSTER_SPEF) CLOCK_MACRO_LEF=$(CHECK_TILE_VIEW_LEF) \
		CLOCK_MACRO_LIBERTY=$(CHECK_TILE_VIEW_LIBERTY) \
		$(CHECK_OPENROAD) scripts/clock_figures.tcl > $(CHECKS_BUILD)/clock_figures/cluster.log 2>&1; \
		status=$$?; $(call check_log,$(CHECKS_BUILD)/clock_figures/cluster.log); exit $$status

# the same figures on the placed layouts, with parasitics estimated from placement
try-clock-figures:
	mkdir -p $(CHECKS_BUILD)/clock_figures
	CLOCK_LEVEL=tile CLOCK_DEF=$(CHECK_TILE_PLACED) CLOCK_SDC=constraints/tile_func.sdc \
		CLOCK_PLATFORM=$(CHECK_PLATFORM) CLOCK_ESTIMATE=1 \
		$(CHECK_OPENROAD) scripts/clock_figures.tcl > $(CHECKS_BUILD)/clock_figures/tile_placed.log 2>&1; \
		status=$$?; $(call check_log,$(CHECKS_BUILD)/clock_figures/tile_placed.log); exit $$status

# flat timing of the cluster, every mode at both corners
# CHECK_TIMER_INPUTS names a hook that sets how the timer reads inputs of one gate that carry one signal; empty, the
# timer's default stands. Release 1.3's checks take every input alone (runs/cluster_05_low_power_tile.rst, flat timing
# traced); release 1.2's were run with the default and stand as run.
CHECK_MODES = func shift capture
# The cluster's mode constraints: release 2.1.1 has its own.
CHECK_CLUSTER_SDC_NAME = cluster
CHECK_TIMER_INPUTS =

check-flat-timing:
	mkdir -p $(CHECKS_BUILD)/flat_timing/final
	status=0; \
	for mode in $(CHECK_MODES); do \
		FLAT_MODE=$$mode FLAT_SDC=constraints/$(CHECK_CLUSTER_SDC_NAME)_$$mode.sdc FLAT_TILE_NETLIST=$(CHECK_TILE_NETLIST) \
		FLAT_CLUSTER_NETLIST=$(CHECK_CLUSTER_NETLIST) FLAT_TILE_SPEF=$(CHECK_TILE_SPEF) \
		FLAT_CLUSTER_SPEF=$(CHECK_CLUSTER_SPEF) FLAT_PLATFORM=$(CHECK_PLATFORM) FLAT_PACKAGE=rtl/cgra_pkg.sv \
		FLAT_TIMER_HOOK=$(CHECK_TIMER_INPUTS) \
		$(CHECK_FLAT_TIMER) scripts/flat_timing.tcl > $(CHECKS_BUILD)/flat_timing/final/$$mode.log 2>&1 || status=1; \
		grep '^flat_timing\|^FIGURE\|^  u_' $(CHECKS_BUILD)/flat_timing/final/$$mode.log; \
	done; \
	exit $$status

# hold of the tile alone against the same endpoints in the eight copies timed flat, at FF in every mode
# The tile's hold margin in its flow settings must cover the worst difference.
TILE_HOLD_MARGIN = $(shell sed -n 's/^export HOLD_SLACK_MARGIN = //p' flow/tile/config.mk)
CHECK_HOLD = $(CHECKS_BUILD)/hold_difference

check-hold-difference:
	mkdir -p $(CHECK_HOLD)
	status=0; \
	for mode in $(CHECK_MODES); do \
		HOLD_LEVEL=tile HOLD_CORNER=ff HOLD_PLATFORM=$(CHECK_PLATFORM) HOLD_OUTPUT=$(CHECK_HOLD)/tile_$$mode.txt \
		HOLD_TILE_NETLIST=$(CHECK_TILE_NETLIST) HOLD_TILE_SPEF=$(CHECK_TILE_SPEF) HOLD_SDC=constraints/tile_$$mode.sdc \
		HOLD_TIMER_HOOK=$(CHECK_TIMER_INPUTS) \
		$(CHECK_FLAT_TIMER) scripts/hold_endpoints.tcl > $(CHECK_HOLD)/tile_$$mode.log 2>&1 || status=1; \
		HOLD_LEVEL=cluster HOLD_CORNER=ff HOLD_PLATFORM=$(CHECK_PLATFORM) HOLD_OUTPUT=$(CHECK_HOLD)/flat_$$mode.txt \
		HOLD_TILE_NETLIST=$(CHECK_TILE_NETLIST) HOLD_TILE_SPEF=$(CHECK_TILE_SPEF) \
		HOLD_CLUSTER_NETLIST=$(CHECK_CLUSTER_NETLIST) HOLD_CLUSTER_SPEF=$(CHECK_CLUSTER_SPEF) \
		HOLD_SDC=constraints/$(CHECK_CLUSTER_SDC_NAME)_$$mode.sdc HOLD_TIMER_HOOK=$(CHECK_TIMER_INPUTS) \
		$(CHECK_FLAT_TIMER) scripts/hold_endpoints.tcl > $(CHECK_HOLD)/flat_$$mode.log 2>&1 || status=1; \
		echo "$$mode:"; \
		$(CHECK_PYTHON) scripts/hold_difference.py $(CHECK_HOLD)/tile_$$mode.txt $(CHECK_HOLD)/flat_$$mode.txt \
			$(TILE_HOLD_MARGIN) || status=1; \
	done; \
	exit $$status

# the flat checks' timer setting against sign-off: the tile alone, endpoint by endpoint, setup at SS and hold at FF
# in every mode, on sign-off's netlist and parasitics; no register endpoint may read more than the tolerance more
# optimistic than sign-off's own figure
CHECK_TIMER = $(CHECKS_BUILD)/timer_against_signoff
CHECK_TILE_SIGNOFF = $(patsubst %/layout/final.v,%,$(CHECK_TILE_NETLIST))
CHECK_TILE_SDC_NAME = tile
CHECK_TIMER_TOLERANCE_PS = 0.5

check-timer-inputs:
	mkdir -p $(CHECK_TIMER)
	status=0; \
	for mode in $(CHECK_MODES); do \
		for pair in SS:max:setup FF:min:hold; do \
			corner=$${pair%%:*}; rest=$${pair#*:}; delay=$${rest%%:*}; check=$${rest#*:}; \
			lower=$$(echo $$corner | tr A-Z a-z); name=tile_$${mode}_$${lower}_$$check; \
			HOLD_LEVEL=tile HOLD_CORNER=$$lower HOLD_PATH_DELAY=$$delay HOLD_PLATFORM=$(CHECK_PLATFORM) \
			HOLD_OUTPUT=$(CHECK_TIMER)/$$name.txt HOLD_TILE_NETLIST=$(CHECK_TILE_NETLIST) \
			HOLD_TILE_SPEF=$(CHECK_TILE_SIGNOFF)/parasitics/$$corner.spef \
			HOLD_SDC=constraints/$(CHECK_TILE_SDC_NAME)_$$mode.sdc HOLD_TIMER_HOOK=$(CHECK_TIMER_INPUTS) \
			HOLD_REFERENCE_SDC=$(CHECK_TILE_SIGNOFF)/timing/$$mode/$$corner/effective.sdc \
			$(CHECK_FLAT_TIMER) scripts/hold_endpoints.tcl > $(CHECK_TIMER)/$$name.log 2>&1 || \
			{ grep 'hold_endpoints' $(CHECK_TIMER)/$$name.log; status=1; continue; }; \
			$(CHECK_PYTHON) scripts/timer_against_signoff.py $(CHECK_TIMER)/$$name.txt \
				$(CHECK_TILE_SIGNOFF)/timing/$$mode/$$corner/sta.tsv --check $$check --name $$name \
				--tolerance-ps $(CHECK_TIMER_TOLERANCE_PS) || status=1; \
		done; \
	done; \
	exit $$status

# the worst flat paths across the tile boundaries, by class, for the run record
flat-boundary:
	mkdir -p $(CHECKS_BUILD)/flat_timing/boundary
	status=0; \
	for mode in $(CHECK_MODES); do \
		FLAT_BOUNDARY=1 FLAT_MODE=$$mode FLAT_SDC=constraints/$(CHECK_CLUSTER_SDC_NAME)_$$mode.sdc FLAT_TILE_NETLIST=$(CHECK_TILE_NETLIST) \
		FLAT_CLUSTER_NETLIST=$(CHECK_CLUSTER_NETLIST) FLAT_TILE_SPEF=$(CHECK_TILE_SPEF) \
		FLAT_CLUSTER_SPEF=$(CHECK_CLUSTER_SPEF) FLAT_PLATFORM=$(CHECK_PLATFORM) FLAT_PACKAGE=rtl/cgra_pkg.sv \
		FLAT_TIMER_HOOK=$(CHECK_TIMER_INPUTS) \
		$(CHECK_FLAT_TIMER) scripts/flat_timing.tcl > $(CHECKS_BUILD)/flat_timing/boundary/$$mode.log 2>&1 || status=1; \
		grep '^FIGURE flat_[a-z0-9_]*_\(setup\|hold\)_\|^flat_timing: .* \(setup\|hold\): ' \
			$(CHECKS_BUILD)/flat_timing/boundary/$$mode.log; \
	done; \
	exit $$status

# the flat check's parasitics guard on the final netlists, with a tile SPEF that annotates one net
try-flat-parasitics-guard:
	mkdir -p $(CHECK_CASES)
	$(call expect_failure,flat_timing parasitics guard,$(CHECK_CASES)/flat_parasitics_guard.log,drivers without parasitics,\
		FLAT_MODE=func FLAT_SDC=constraints/$(CHECK_CLUSTER_SDC_NAME)_func.sdc FLAT_TILE_NETLIST=$(CHECK_TILE_NETLIST) \
		FLAT_CLUSTER_NETLIST=$(CHECK_CLUSTER_NETLIST) FLAT_TILE_SPEF=tests/cases/flat_timing/tile_one_net.spef \
		FLAT_CLUSTER_SPEF=$(CHECK_CLUSTER_SPEF) FLAT_PLATFORM=$(CHECK_PLATFORM) FLAT_PACKAGE=rtl/cgra_pkg.sv \
		$(CHECK_FLAT_TIMER) scripts/flat_timing.tcl)
	grep '^flat_timing' $(CHECK_CASES)/flat_parasitics_guard.log

# the same on the synthesized netlists, without parasitics and with ideal clocks
try-flat-timing:
	mkdir -p $(CHECKS_BUILD)/flat_timing/synthesized
	status=0; \
	for mode in $(CHECK_MODES); do \
		FLAT_MODE=$$mode FLAT_SDC=constraints/$(CHECK_CLUSTER_SDC_NAME)_$$mode.sdc FLAT_TILE_NETLIST=build/tile/synth.v \
		FLAT_CLUSTER_NETLIST=build/cluster/synth.v FLAT_WITHOUT_PARASITICS=1 FLAT_PLATFORM=$(CHECK_PLATFORM) FLAT_PACKAGE=rtl/cgra_pkg.sv \
		$(CHECK_FLAT_TIMER) scripts/flat_timing.tcl > $(CHECKS_BUILD)/flat_timing/synthesized/$$mode.log 2>&1 || status=1; \
		grep '^flat_timing\|^FIGURE\|^  u_' $(CHECKS_BUILD)/flat_timing/synthesized/$$mode.log; \
	done; \
	exit $$status

# control outputs known after reset, on the RTL and on the final netlists
CHECK_RESET = $(CHECKS_BUILD)/reset_x
CHECK_CLUSTER_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/cluster.json'))['files']))")

check-reset-x: $(CHECKS_BUILD)/cells/cells.f
	mkdir -p $(CHECK_RESET)
	cat $(CHECKS_BUILD)/cells/cells.f > $(CHECK_RESET)/rtl.f
	echo $(CHECK_CLUSTER_RTL) tests/cluster_reset_tb.sv | tr ' ' '\n' >> $(CHECK_RESET)/rtl.f
	$(call check_simulate_rtl,$(CHECK_RESET)/rtl.f,cluster_reset_tb,$(CHECK_RESET)) > $(CHECK_RESET)/rtl.log 2>&1; \
		status=$$?; grep '^reset_x\|ERROR' $(CHECK_RESET)/rtl.log; exit $$status

check-reset-x-netlist: $(CHECKS_BUILD)/cells/cells.f
	mkdir -p $(CHECK_RESET)
	cat $(CHECKS_BUILD)/cells/cells.f > $(CHECK_RESET)/netlist.f
	echo rtl/cgra_pkg.sv $(CHECK_TILE_NETLIST) $(CHECK_CLUSTER_NETLIST) tests/cluster_reset_tb.sv | tr ' ' '\n' \
		>> $(CHECK_RESET)/netlist.f
	$(call check_simulate_netlist,$(CHECK_RESET)/netlist.f,cluster_reset_tb,$(CHECK_RESET)) \
		> $(CHECK_RESET)/netlist.log 2>&1; \
		status=$$?; grep '^reset_x\|ERROR' $(CHECK_RESET)/netlist.log; exit $$status

# The capture pulses at the cluster's ports: tests/capture_tb.sv on the cluster's RTL and on the repaired cluster's
# patched copy. The cluster's bench, which is locked, judges no output of a capture; sign-off runs this bench for
# coverage and mutants, though not at a release, so this check runs it on both clusters in CI and in make signoff.
CHECK_CAPTURE = $(CHECKS_BUILD)/capture

# $(1) RTL files, $(2) folder
define capture_files
	mkdir -p $(2)
	cat $(CHECKS_BUILD)/cells/cells.f > $(2)/files.f
	echo $(1) tests/capture_tb.sv | tr ' ' '\n' >> $(2)/files.f
endef

# $(1) folder
define capture_run
	$(call check_simulate_rtl,$(1)/files.f,cgra_capture_tb,$(1)) +period_ns=1.176 > $(1)/run.log 2>&1; \
		status=$$?; grep '^round\|^ERROR\|^BENCH' $(1)/run.log; \
		grep -q '^BENCH PASS' $(1)/run.log || status=1; exit $$status
endef

.PHONY: check-capture

check-capture: cluster-repair-sources $(CHECKS_BUILD)/cells/cells.f
	$(call capture_files,$(CHECK_CLUSTER_RTL),$(CHECK_CAPTURE)/cluster)
	$(call capture_run,$(CHECK_CAPTURE)/cluster)
	$(call capture_files,$(CLUSTER_R_RTL),$(CHECK_CAPTURE)/cluster_repair)
	$(call capture_run,$(CHECK_CAPTURE)/cluster_repair)

# static drop maps of both levels, on the workload and on the shift run
# Bins are one rail pitch in the tile and 1.35 um in the cluster, whose filler cells stand 1.19 um apart. Each map
# is made even after another has failed.
DROP_MAPS = $(CHECKS_BUILD)/drop_maps
DROP_MAP_TILE_FIR = build/signoff/tile
DROP_MAP_CLUSTER_FIR = build/signoff/cluster
DROP_MAP_TILE_SHIFT = $(SIGNOFF_RUNS)/tile-shift-ir
DROP_MAP_CLUSTER_SHIFT = $(SIGNOFF_RUNS)/cluster-shift-ir
DROP_MAP_RUNS = tile_fir:$(DROP_MAP_TILE_FIR):0.54 cluster_fir:$(DROP_MAP_CLUSTER_FIR):1.35 \
	tile_shift:$(DROP_MAP_TILE_SHIFT):0.54 cluster_shift:$(DROP_MAP_CLUSTER_SHIFT):1.35

.PHONY: drop-maps

drop-maps:
	mkdir -p $(DROP_MAPS)
	status=0; \
	for run in $(DROP_MAP_RUNS); do \
		name=$${run%%:*}; folder=$${run#*:}; bin=$${folder#*:}; folder=$${folder%:*}; \
		for net in VDD VSS; do \
			rm -f $(DROP_MAPS)/$${name}_$${net}_*; \
			$(CHECK_PYTHON) scripts/drop_map.py $$folder --net $$net --name $$name --bin-um $$bin \
				--output-dir $(DROP_MAPS) || status=1; \
		done; \
	done; \
	exit $$status

# hand-off documents
# The tables of the scan and integration documents are written from one build of both levels, and each names the
# layout it came from by the first digits of the final DEF's checksum. The DOC_ variables may point at a saved build.
DOC_TILE_DEF = $(CHECK_TILE_FINAL)
DOC_CLUSTER_DEF = $(CHECK_CLUSTER_FINAL)
DOC_TILE_NETLIST = build/tile/6_final.v
DOC_CLUSTER_NETLIST = $(CLUSTER_RESULTS)/6_final.v
DOC_TILE_CHAINS = $(CHECK_TILE_CHAINS)
DOC_CLUSTER_CHAINS = $(CHECK_CLUSTER_CHAINS)
DOC_TILE_VIEWS = build/tile
DOC_CLUSTER_VIEWS = build/cluster
DOC_TILE_PARASITICS = build/signoff/tile/parasitics
DOC_CLUSTER_PARASITICS = build/signoff/cluster/parasitics
DOC_FOLDER = doc
DOC_CLUSTER_CONFIG = signoff/cluster.toml
# the bump grid that flow/cluster/bumps.tcl places
BUMP_PITCH_UM = 50
BUMP_PAD_UM = 16

scan-description:
	$(CHECK_PYTHON) scripts/scan_description.py --package rtl/cgra_pkg.sv --tile-chains $(DOC_TILE_CHAINS) \
		--cluster-chains $(DOC_CLUSTER_CHAINS) --tile-netlist $(DOC_TILE_NETLIST) \
		--cluster-netlist $(DOC_CLUSTER_NETLIST) --tile-def $(DOC_TILE_DEF) --cluster-def $(DOC_CLUSTER_DEF) \
		--shift-sdc constraints/$(CHECK_CLUSTER_SDC_NAME)_shift.sdc --output $(DOC_FOLDER)/scan_chains.rst.inc

integration-description:
	$(CHECK_PYTHON) scripts/integration_description.py --cluster-def $(DOC_CLUSTER_DEF) --tile-def $(DOC_TILE_DEF) \
		--signoff-config $(DOC_CLUSTER_CONFIG) --pitch $(BUMP_PITCH_UM) --pad $(BUMP_PAD_UM) \
		--cluster-views $(DOC_CLUSTER_VIEWS) --tile-views $(DOC_TILE_VIEWS) --output $(DOC_FOLDER)

# hand-off views against the layouts that they model
# The abstract must give every pin of the routed DEF with its layer and shape, the die as its size, and
# obstructions over the die on every layer that the level routes; the cluster's M8 and M9 carry its grid and may be
# covered by its supply pins instead. The timing views are compared at the slow and fast corners with a timing run
# of the routed netlist and its parasitics, port by port.
check-views: check-views-lef check-views-liberty

check-views-lef:
	$(CHECK_PYTHON) scripts/lef_against_def.py --lef $(DOC_TILE_VIEWS)/cgra_tile.lef --def $(DOC_TILE_DEF) \
		--macro cgra_tile --layers M1,M2,M3,M4,M5,M6
	$(CHECK_PYTHON) scripts/lef_against_def.py --lef $(DOC_CLUSTER_VIEWS)/cgra_cluster.lef --def $(DOC_CLUSTER_DEF) \
		--macro cgra_cluster --layers M1,M2,M3,M4,M5,M6,M7 --supply-layers M8,M9

VIEW_CORNERS = SS FF
VIEW_TOLERANCE_PS = 10
VIEW_TOLERANCE_PERCENT = 5
VIEW_DERATE_PERCENT = 5
# the output load of the views' constraints, in fF
VIEW_OUTPUT_LOAD = 10
VIEW_STA = sta -no_init -no_splash -threads $(CHECK_THREADS) -exit
VIEW_BUILD = $(CHECKS_BUILD)/views
VIEW_TILE_PORTS = clk n_* clk e_* clk s_* clk w_* clk cfg_*
VIEW_CLUSTER_PORTS = clk s0_axis_* clk s1_axis_* clk m0_axis_* clk m1_axis_* ring_clk ring_in* ring_clk ring_out*
VIEW_CLUSTER_HELD_LOW = test_mode scan_en scan_in*

# $(1) level, $(2) top, $(3) netlist, $(4) parasitics folder, $(5) views folder, $(6) clocks, $(7) ports,
# $(8) ports held low, $(9) more Liberty for the layout
define view_timing
	mkdir -p $(VIEW_BUILD)
	$(CHECK_PYTHON) scripts/view_against_layout.py wrapper --liberty $(5)/$(2)_SS.lib --output $(VIEW_BUILD)/$(2)_view.v
	status=0; \
	for corner in $(VIEW_CORNERS); do \
		for source in layout view; do \
			VIEW_SOURCE=$$source VIEW_CORNER=$$corner VIEW_PLATFORM=$(CHECK_PLATFORM) VIEW_TOP=$(2) \
			VIEW_CLOCKS="$(6)" VIEW_PORTS="$(7)" VIEW_HELD_LOW="$(8)" VIEW_LOAD=$(VIEW_OUTPUT_LOAD) \
			VIEW_DERATE_PERCENT=$(VIEW_DERATE_PERCENT) VIEW_NETLIST=$(3) VIEW_SPEF=$(4)/$$corner.spef \
			VIEW_EXTRA_LIBERTY="$(if $(9),$(9)_$$corner.lib)" VIEW_LIBERTY=$(5)/$(2)_$$corner.lib \
			VIEW_WRAPPER=$(VIEW_BUILD)/$(2)_view.v VIEW_OUTPUT=$(VIEW_BUILD)/$(1)_$${corner}_$$source.tsv \
			$(VIEW_STA) scripts/view_timing.tcl > $(VIEW_BUILD)/$(1)_$${corner}_$$source.log 2>&1 || \
			{ grep 'view_timing' $(VIEW_BUILD)/$(1)_$${corner}_$$source.log; status=1; continue 2; }; \
		done; \
		$(CHECK_PYTHON) scripts/view_against_layout.py compare --liberty $(5)/$(2)_$$corner.lib \
			$(if $(9),--block-liberty $(9)_$$corner.lib) --layout $(VIEW_BUILD)/$(1)_$${corner}_layout.tsv --view $(VIEW_BUILD)/$(1)_$${corner}_view.tsv \
			--corner $$corner --tolerance-ps $(VIEW_TOLERANCE_PS) --tolerance-percent $(VIEW_TOLERANCE_PERCENT) \
			|| status=1; \
	done; \
	exit $$status
endef

# Each level's timing views are compared on the sign-off extraction of its final layout.
check-views-liberty: check-views-liberty-tile check-views-liberty-cluster

.PHONY: check-views-liberty-tile check-views-liberty-cluster

# A call stays on one line: a recipe keeps its backslash-newlines, which would end up inside the arguments.
VIEW_TILE_CLOCKS = clk 1176
VIEW_CLUSTER_CLOCKS = clk 1176 ring_clk 10000
VIEW_TILE_MODEL = $(DOC_TILE_VIEWS)/cgra_tile

check-views-liberty-tile:
	$(call view_timing,tile,cgra_tile,$(DOC_TILE_NETLIST),$(DOC_TILE_PARASITICS),$(DOC_TILE_VIEWS),$(VIEW_TILE_CLOCKS),$(VIEW_TILE_PORTS),,)

check-views-liberty-cluster:
	$(call view_timing,cluster,cgra_cluster,$(DOC_CLUSTER_NETLIST),$(DOC_CLUSTER_PARASITICS),$(DOC_CLUSTER_VIEWS),$(VIEW_CLUSTER_CLOCKS),$(VIEW_CLUSTER_PORTS),$(VIEW_CLUSTER_HELD_LOW),$(VIEW_TILE_MODEL))

# every check on its bad case
# Each must exit non-zero and name the planted fault.
# $(1) check, $(2) log, $(3) expected text, $(4) command
CHECK_CASES = $(CHECKS_BUILD)/cases

define expect_failure
	@if $(4) > $(2) 2>&1; then echo "test-checks: FAIL $(1) passed its bad case"; exit 1; fi
	@grep -qF -- '$(3)' $(2) || { echo "test-checks: FAIL $(1) failed without '$(3)', see $(2)"; exit 1; }
	@echo "test-checks: $(1) fails on its bad case: $(3)"
endef

test-checks: $(CHECKS_BUILD)/cells/cells.f
	mkdir -p $(CHECK_CASES)/shift
	$(call expect_failure,floorplan,$(CHECK_CASES)/floorplan.log,n_in_data[0] is on east,\
		CHECK_LEVEL=tile CHECK_DEF=tests/cases/floorplan/tile_north_pin_east.def \
		CHECK_FLOORPLAN_DEF=tests/cases/floorplan/tile_north_pin_east.def CHECK_CONFIG=flow/tile/config.mk \
		CHECK_LEFS="$(CHECK_LEFS)" $(CHECK_OPENROAD) scripts/floorplan.tcl)
	$(call expect_failure,cluster_bands,$(CHECK_CASES)/cluster_bands.log,FAIL: east band rows lie under 0 M7 straps of VSS,\
		CHECK_DEF=tests/cases/cluster_bands/east_band_one_net.def \
		CHECK_LEFS="$(CHECK_LEFS) tests/cases/cluster_bands/tile.lef" $(CHECK_OPENROAD) scripts/cluster_bands.tcl)
	$(call expect_failure,band_drop,$(CHECK_CASES)/band_drop.log,VDD east: FAIL worst 2.500%,\
		$(CHECK_PYTHON) scripts/band_drop.py tests/cases/band_drop --def tests/cases/cluster_bands/east_band_one_net.def \
		--tile-size 20.736 19.44 --limit-percent 1.8 --name case)
	$(call expect_failure,chains,$(CHECK_CASES)/chains.log,chain 1 (group 2) runs through,\
		$(CHECK_PYTHON) scripts/chains.py --package tests/cases/chains/package.sv \
		--tile-chains tests/cases/chains/tile_chains.tsv --cluster-chains tests/cases/chains/cluster_chains.tsv \
		--tile-netlist tests/cases/chains/tile.v --cluster-netlist tests/cases/chains/cluster.v \
		--csv $(CHECK_CASES)/chains.csv)
	$(CHECK_PYTHON) scripts/shift_bench.py tests/cases/shift/chains.csv $(CHECK_CASES)/shift/shift_chains.svh
	cat $(CHECKS_BUILD)/cells/cells.f > $(CHECK_CASES)/shift/files.f
	echo tests/cases/shift/netlist.v tests/shift_tb.sv | tr ' ' '\n' >> $(CHECK_CASES)/shift/files.f
	$(call expect_failure,shift,$(CHECK_CASES)/shift.log,shift: chain 2 cycle,\
		$(call check_simulate_netlist,$(CHECK_CASES)/shift/files.f,shift_tb,$(CHECK_CASES)/shift))
	$(call expect_failure,vt_share,$(CHECK_CASES)/vt_share.log,FAIL SLVT 75.0%,\
		$(CHECK_PYTHON) scripts/vt_share.py tile tests/cases/vt_share_high.v --top cgra_tile \
		--max-percent $(SLVT_LIMIT_PERCENT))
	$(call expect_failure,hold_buffers,$(CHECK_CASES)/hold_buffers.log,FAIL 32.56% of cell area,\
		$(CHECK_PYTHON) scripts/hold_buffers.py tile tests/cases/hold_buffers_heavy.def $(addprefix --lef ,$(CHECK_LEFS)) \
		--max-percent $(HOLD_BUFFER_LIMIT_PERCENT))
	$(call expect_failure,clock_figures,$(CHECK_CASES)/clock_figures.log,FAIL no clock,\
		CLOCK_LEVEL=tile CLOCK_DEF=tests/cases/clock_figures/unclocked.def \
		CLOCK_SDC=tests/cases/clock_figures/clock.sdc CLOCK_PLATFORM=$(CHECK_PLATFORM) CLOCK_ESTIMATE=1 \
		$(CHECK_OPENROAD) scripts/clock_figures.tcl)
	$(call expect_failure,hold_difference,$(CHECK_CASES)/hold_difference.log,FAIL hold reads up to 15.0 ps worse,\
		$(CHECK_PYTHON) scripts/hold_difference.py tests/cases/hold_difference/alone.txt \
		tests/cases/hold_difference/flat.txt 10)
	$(call expect_failure,flat_timing,$(CHECK_CASES)/flat_timing.log,arcs disabled to break combinational loops,\
		FLAT_MODE=func FLAT_SDC=tests/cases/flat_timing/loop.sdc FLAT_TILE_NETLIST=tests/cases/flat_timing/tile.v \
		FLAT_CLUSTER_NETLIST=tests/cases/flat_timing/cluster.v FLAT_WITHOUT_PARASITICS=1 \
		FLAT_PLATFORM=$(CHECK_PLATFORM) $(CHECK_FLAT_TIMER) scripts/flat_timing.tcl)
	mkdir -p $(CHECK_CASES)/capture/rtl
	cp rtl/capture_controller.sv $(CHECK_CASES)/capture/rtl/
	patch -p1 -s --no-backup-if-mismatch -d $(CHECK_CASES)/capture < tests/cases/capture/armed_inverted.patch
	$(call capture_files,$(patsubst rtl/capture_controller.sv,$(CHECK_CASES)/capture/rtl/capture_controller.sv,\
		$(CHECK_CLUSTER_RTL)),$(CHECK_CASES)/capture)
	$(call expect_failure,capture,$(CHECK_CASES)/capture.log,where no capture pulse may come,\
		$(call check_simulate_rtl,$(CHECK_CASES)/capture/files.f,cgra_capture_tb,$(CHECK_CASES)/capture) +period_ns=1.176)
	cat $(CHECKS_BUILD)/cells/cells.f > $(CHECK_CASES)/reset_x.f
	echo rtl/cgra_pkg.sv tests/cases/reset_x_unknown.sv tests/cluster_reset_tb.sv | tr ' ' '\n' >> $(CHECK_CASES)/reset_x.f
	$(call expect_failure,reset_x,$(CHECK_CASES)/reset_x.log,m1_axis_tvalid x,\
		$(call check_simulate_rtl,$(CHECK_CASES)/reset_x.f,cluster_reset_tb,$(CHECK_CASES)))
	$(call expect_failure,lef_against_def,$(CHECK_CASES)/lef_against_def.log,shape within 1 nm: 1 differ,\
		$(CHECK_PYTHON) scripts/lef_against_def.py --lef tests/cases/views/shifted_pin.lef \
		--def tests/cases/views/shifted_pin.def --macro small --layers M1,M2,M3,M4)
	mkdir -p $(CHECK_CASES)/views
	$(CHECK_PYTHON) scripts/view_against_layout.py wrapper --liberty tests/cases/views/small_slow_output.lib \
		--output $(CHECK_CASES)/views/small_view.v
	for source in layout view; do \
		VIEW_SOURCE=$$source VIEW_CORNER=SS VIEW_PLATFORM=$(CHECK_PLATFORM) VIEW_TOP=small VIEW_CLOCKS="clk 1176" \
		VIEW_PORTS="clk a clk y" VIEW_LOAD=$(VIEW_OUTPUT_LOAD) VIEW_DERATE_PERCENT=$(VIEW_DERATE_PERCENT) \
		VIEW_NETLIST=tests/cases/views/small.v VIEW_SPEF=none VIEW_LIBERTY=tests/cases/views/small_slow_output.lib \
		VIEW_WRAPPER=$(CHECK_CASES)/views/small_view.v VIEW_OUTPUT=$(CHECK_CASES)/views/$$source.tsv \
		$(VIEW_STA) scripts/view_timing.tcl > $(CHECK_CASES)/views/$$source.log 2>&1 || exit 1; \
	done
	$(call expect_failure,view_against_layout,$(CHECK_CASES)/view_against_layout.log,FAIL y latest output,\
		$(CHECK_PYTHON) scripts/view_against_layout.py compare --liberty tests/cases/views/small_slow_output.lib \
		--layout $(CHECK_CASES)/views/layout.tsv --view $(CHECK_CASES)/views/view.tsv --corner SS \
		--tolerance-ps $(VIEW_TOLERANCE_PS) --tolerance-percent $(VIEW_TOLERANCE_PERCENT))
	$(call expect_failure,ir_excerpt,$(CHECK_CASES)/ir_excerpt.log,has no item drop/VSS,\
		$(CHECK_PYTHON) scripts/ir_excerpt.py tests/cases/ir_excerpt)
	$(call expect_failure,drop_map,$(CHECK_CASES)/drop_map.log,VDD.voltage.csv line 5: 4 fields,\
		$(CHECK_PYTHON) scripts/drop_map.py tests/cases/drop_map --net VDD --name bad \
		--output-dir $(CHECK_CASES)/drop_map)
	$(call expect_failure,insertion,$(CHECK_CASES)/insertion.log,insertion: FAIL ss mean insertion moved,\
		$(CHECK_PYTHON) scripts/insertion_compare.py --tolerance-ps 10 \
		--corner ss tests/cases/insertion/released_tile.txt tests/cases/insertion/late_tile.txt)
	$(call expect_failure,timer_against_signoff,$(CHECK_CASES)/timer_against_signoff.log,reads u_late/D 5.00 ps more optimistic,\
		$(CHECK_PYTHON) scripts/timer_against_signoff.py tests/cases/timer_against_signoff/own.txt \
		tests/cases/timer_against_signoff/sta.tsv --check setup --name case --tolerance-ps $(CHECK_TIMER_TOLERANCE_PS))
	$(call expect_failure,spare_reach,$(CHECK_CASES)/spare_reach.log,beyond reach u_far 12.00 um from group t00,\
		$(CHECK_PYTHON) scripts/spare_reach.py tile tests/cases/spare_reach/cell_beyond_reach.def \
		$(addprefix --lef ,$(CHECK_LEFS)))
	$(call expect_failure,spare_reach partial group,$(CHECK_CASES)/spare_reach_partial.log,group t01 is not whole: no xor2,\
		$(CHECK_PYTHON) scripts/spare_reach.py tile tests/cases/spare_reach/group_without_xor2.def \
		$(addprefix --lef ,$(CHECK_LEFS)))
	$(call expect_failure,spare_inventory,$(CHECK_CASES)/spare_inventory.log,group w00 is not whole: no xor2,\
		$(CHECK_PYTHON) scripts/spare_inventory.py cluster --placed tests/cases/spare_inventory/group_without_xor2.def \
		$(addprefix --lef ,$(CHECK_LEFS)) --revision 1)
	$(call expect_failure,spare_inventory output,$(CHECK_CASES)/spare_inventory_output.log,spare output spare_w00_inv_0/Y is loaded,\
		$(CHECK_PYTHON) scripts/spare_inventory.py cluster --placed tests/cases/spare_inventory/output_loaded.def \
		$(addprefix --lef ,$(CHECK_LEFS)) --revision 1)
	$(call expect_failure,spare_inventory moved,$(CHECK_CASES)/spare_inventory_moved.log,spare_r00_dff moved,\
		$(CHECK_PYTHON) scripts/spare_inventory.py cluster --placed tests/cases/spare_inventory/placed.def \
		--final tests/cases/spare_inventory/final_moved.def $(addprefix --lef ,$(CHECK_LEFS)) --revision 1)
	$(call expect_failure,spare_inventory revision,$(CHECK_CASES)/spare_inventory_revision.log,revision cell copy u_ring_controller.u_ring_core.u_revision_cells.u_bit_1_low_1,\
		$(CHECK_PYTHON) scripts/spare_inventory.py cluster --placed tests/cases/spare_inventory/revision_copy.def \
		$(addprefix --lef ,$(CHECK_LEFS)) --revision 1)
	$(call expect_failure,spare_inventory revision pair,$(CHECK_CASES)/spare_inventory_pair.log,revision bit 2: both cells of the pair loaded,\
		$(CHECK_PYTHON) scripts/spare_inventory.py cluster --placed tests/cases/spare_inventory/revision_both_loaded.def \
		$(addprefix --lef ,$(CHECK_LEFS)) --revision 1)
	$(call expect_failure,spare_leaves,$(CHECK_CASES)/spare_leaves.log,1 register reached from no clock port,\
		$(CHECK_PYTHON) scripts/spare_leaves.py tile tests/cases/spare_leaves/clock_through_and.def \
		$(addprefix --lef ,$(CHECK_LEFS)) --command test-checks --output $(CHECK_CASES)/spare_leaves.rst.inc)
	$(call expect_failure,hold_buffers bands,$(CHECK_CASES)/hold_buffers_bands.log,no placed macro with a size in the LEF files,\
		$(CHECK_PYTHON) scripts/hold_buffers.py cluster tests/cases/hold_buffers_heavy.def $(addprefix --lef ,$(CHECK_LEFS)) \
		--max-percent $(HOLD_BUFFER_LIMIT_PERCENT) --bands)
	$(call expect_failure,floorplan_spares_def,$(CHECK_CASES)/floorplan_spares_def.log,no component matches,\
		$(CHECK_PYTHON) scripts/floorplan_spares_def.py tests/cases/floorplan/tile_north_pin_east.def \
		tests/cases/floorplan/tile_north_pin_east.def $(CHECK_CASES)/floorplan_spares.def)
	@echo "test-checks: every check fails on its bad case"
