# stand-alone hand-off constraints of both levels
HANDOFF_SDC_ROOT ?= build/handoff
HANDOFF_SDC_BUILD = build/checks/handoff_sdc
HANDOFF_SDC_MODES = func shift capture
HANDOFF_SDC_CORNERS = SS FF
HANDOFF_SDC_THREADS = 2
HANDOFF_SDC_STA = sta -no_init -no_splash -threads $(HANDOFF_SDC_THREADS) -exit
HANDOFF_SDC_OPENROAD = openroad -no_init -no_splash -threads $(HANDOFF_SDC_THREADS) -exit
HANDOFF_SDC_PYTHON = python3 -B
HANDOFF_SDC_PLATFORM = $(FLOW_HOME)/platforms/asap7
HANDOFF_SDC_LEFS = $(HANDOFF_SDC_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavour,R L SL,$(HANDOFF_SDC_PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
HANDOFF_SDC_TOLERANCE_PS = 0.1

# sign-off databases of each level, unless the including makefile names others
HANDOFF_TILE_NETLIST ?= build/signoff/tile/layout/final.v
HANDOFF_TILE_PARASITICS ?= build/signoff/tile/parasitics
HANDOFF_CLUSTER_NETLIST ?= build/signoff/cluster/layout/final.v
HANDOFF_CLUSTER_PARASITICS ?= build/signoff/cluster/parasitics
# the constraints that each level's stand-alone files are written from, by level and mode: constraints/NAME_MODE.sdc
HANDOFF_SDC_NAME_tile ?= tile
HANDOFF_SDC_NAME_cluster ?= cluster
# the tile's timing views, which the cluster is timed with and which the tile's folder hands on
HANDOFF_TILE_VIEWS ?= build/tile
# the report of the sign-off run that wrote each netlist, whose worst slacks no hand-off figure may beat
HANDOFF_TILE_SIGNOFF_REPORT ?= $(patsubst %/layout/final.v,%/report.json,$(HANDOFF_TILE_NETLIST))
HANDOFF_CLUSTER_SIGNOFF_REPORT ?= $(patsubst %/layout/final.v,%/report.json,$(HANDOFF_CLUSTER_NETLIST))

.PHONY: handoff-sdc check-handoff-sdc try-handoff-sdc-bad

# $(1) level, $(2) netlist, $(3) parasitics folder
define handoff_sdc_level
$(HANDOFF_SDC_ROOT)/$(1)/cgra_$(1).v: $(2)
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_SDC_ROOT)/$(1)/cgra_$(1)_%.spef: $(3)/%.spef
	mkdir -p $$(@D)
	cp $$< $$@

HANDOFF_SDC_FILES += $(HANDOFF_SDC_ROOT)/$(1)/cgra_$(1).v \
	$(foreach corner,$(HANDOFF_SDC_CORNERS),$(HANDOFF_SDC_ROOT)/$(1)/cgra_$(1)_$(corner).spef)
endef

# One session a corner, as sign-off times it, so that every port delay takes that corner's reference pin.
# $(1) level, $(2) netlist, $(3) parasitics folder, $(4) the tile's timing view and abstract at the cluster,
# $(5) sign-off report, $(6) mode, $(7) corner
define handoff_sdc_corner
$(HANDOFF_SDC_ROOT)/$(1)/cgra_$(1)_$(6)_$(7).sdc $(HANDOFF_SDC_BUILD)/$(1)_$(6)_$(7)_writing.tsv &: $(2) $(3)/$(7).spef \
		constraints/$(HANDOFF_SDC_NAME_$(1))_$(6).sdc scripts/handoff_sdc.tcl $(4)
	mkdir -p $(HANDOFF_SDC_ROOT)/$(1) $(HANDOFF_SDC_BUILD)
	rm -f $(HANDOFF_SDC_BUILD)/$(1)_$(6)_$(7)_writing.tsv
	HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(6) HANDOFF_CORNER=$(7) HANDOFF_PLATFORM=$(HANDOFF_SDC_PLATFORM) \
		HANDOFF_NETLIST=$(2) HANDOFF_SPEF=$(3)/$(7).spef HANDOFF_CONSTRAINTS=constraints/$(HANDOFF_SDC_NAME_$(1))_$(6).sdc \
		HANDOFF_TILE_LIBERTY=$(filter %.lib,$(4)) HANDOFF_LEFS="$(strip $(HANDOFF_SDC_LEFS) $(filter %.lef,$(4)))" \
		HANDOFF_OUTPUT=$(HANDOFF_SDC_ROOT)/$(1)/cgra_$(1)_$(6)_$(7).sdc \
		HANDOFF_FIGURES=$(HANDOFF_SDC_BUILD)/$(1)_$(6)_$(7)_writing.tsv \
		$(HANDOFF_SDC_OPENROAD) scripts/handoff_sdc.tcl > $(HANDOFF_SDC_BUILD)/$(1)_$(6)_$(7)_writing.log 2>&1; \
		status=$$$$?; grep '^handoff_sdc' $(HANDOFF_SDC_BUILD)/$(1)_$(6)_$(7)_writing.log; exit $$$$status

HANDOFF_SDC_FILES += $(HANDOFF_SDC_ROOT)/$(1)/cgra_$(1)_$(6)_$(7).sdc

.PHONY: check-handoff-sdc-$(1)-$(6)-$(7)
check-handoff-sdc: check-handoff-sdc-$(1)-$(6)-$(7)

check-handoff-sdc-$(1)-$(6)-$(7): handoff-sdc
	rm -f $(HANDOFF_SDC_BUILD)/$(1)_$(6)_$(7)_handoff.tsv
	HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(6) HANDOFF_CORNER=$(7) HANDOFF_PLATFORM=$(HANDOFF_SDC_PLATFORM) \
		HANDOFF_FOLDER=$(HANDOFF_SDC_ROOT)/$(1) HANDOFF_TILE_FOLDER=$(HANDOFF_SDC_ROOT)/tile \
		HANDOFF_FIGURES=$(HANDOFF_SDC_BUILD)/$(1)_$(6)_$(7)_handoff.tsv \
		$(HANDOFF_SDC_STA) scripts/handoff_timing.tcl > $(HANDOFF_SDC_BUILD)/$(1)_$(6)_$(7)_handoff.log 2>&1; \
		status=$$$$?; grep '^handoff_timing\|^  ' $(HANDOFF_SDC_BUILD)/$(1)_$(6)_$(7)_handoff.log; \
		$(HANDOFF_SDC_PYTHON) scripts/handoff_compare.py $(HANDOFF_SDC_BUILD)/$(1)_$(6)_$(7)_writing.tsv \
		$(HANDOFF_SDC_BUILD)/$(1)_$(6)_$(7)_handoff.tsv $(if $(5),--signoff $(5)) \
		--tolerance-ps $(HANDOFF_SDC_TOLERANCE_PS) && exit $$$$status
endef

HANDOFF_SDC_FILES =
$(eval $(call handoff_sdc_level,tile,$(HANDOFF_TILE_NETLIST),$(HANDOFF_TILE_PARASITICS)))
$(eval $(call handoff_sdc_level,cluster,$(HANDOFF_CLUSTER_NETLIST),$(HANDOFF_CLUSTER_PARASITICS)))
$(foreach mode,$(HANDOFF_SDC_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),$(eval $(call handoff_sdc_corner,tile,$(HANDOFF_TILE_NETLIST),$(HANDOFF_TILE_PARASITICS),,$(HANDOFF_TILE_SIGNOFF_REPORT),$(mode),$(corner)))))
$(foreach mode,$(HANDOFF_SDC_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),$(eval $(call handoff_sdc_corner,cluster,$(HANDOFF_CLUSTER_NETLIST),$(HANDOFF_CLUSTER_PARASITICS),$(HANDOFF_TILE_VIEWS)/cgra_tile_$(corner).lib $(HANDOFF_TILE_VIEWS)/cgra_tile.lef,$(HANDOFF_CLUSTER_SIGNOFF_REPORT),$(mode),$(corner)))))

# The cluster's fresh session reads the tile's views from the tile's folder, as an integrator would.
$(HANDOFF_SDC_ROOT)/tile/cgra_tile_%.lib: $(HANDOFF_TILE_VIEWS)/cgra_tile_%.lib
	mkdir -p $(@D)
	cp $< $@

handoff-sdc: $(HANDOFF_SDC_FILES) $(foreach corner,$(HANDOFF_SDC_CORNERS),$(HANDOFF_SDC_ROOT)/tile/cgra_tile_$(corner).lib)

# the comparison on its bad case
# The case edits the tile's shift constraints at FF as written from the current layout, so that one input's
# minimum delay moves and only that port's own hold slack shows it.
HANDOFF_SDC_BAD_EDIT = tests/cases/handoff_sdc/cfg_in_late_hold.sed
HANDOFF_SDC_BAD = $(HANDOFF_SDC_BUILD)/cases/cgra_tile_shift_FF.sdc

try-handoff-sdc-bad: $(HANDOFF_SDC_FILES)
	mkdir -p $(HANDOFF_SDC_BUILD)/cases
	sed -f $(HANDOFF_SDC_BAD_EDIT) $(HANDOFF_SDC_ROOT)/tile/cgra_tile_shift_FF.sdc > $(HANDOFF_SDC_BAD)
	@if cmp -s $(HANDOFF_SDC_ROOT)/tile/cgra_tile_shift_FF.sdc $(HANDOFF_SDC_BAD); then \
		echo "test-checks: FAIL $(HANDOFF_SDC_BAD_EDIT) changed nothing"; exit 1; fi
	$(call expect_failure,handoff_compare,$(HANDOFF_SDC_BUILD)/cases/handoff_sdc.log,FAIL tile shift FF cfg_in[0] port_hold_ps,\
		{ HANDOFF_LEVEL=tile HANDOFF_MODE=shift HANDOFF_CORNER=FF HANDOFF_PLATFORM=$(HANDOFF_SDC_PLATFORM) \
		HANDOFF_FOLDER=$(HANDOFF_SDC_ROOT)/tile HANDOFF_SDC=$(HANDOFF_SDC_BAD) \
		HANDOFF_FIGURES=$(HANDOFF_SDC_BUILD)/cases/tile_shift_FF_bad.tsv \
		$(HANDOFF_SDC_STA) scripts/handoff_timing.tcl && \
		$(HANDOFF_SDC_PYTHON) scripts/handoff_compare.py $(HANDOFF_SDC_BUILD)/tile_shift_FF_writing.tsv \
		$(HANDOFF_SDC_BUILD)/cases/tile_shift_FF_bad.tsv $(if $(HANDOFF_TILE_SIGNOFF_REPORT),--signoff $(HANDOFF_TILE_SIGNOFF_REPORT)) \
		--tolerance-ps $(HANDOFF_SDC_TOLERANCE_PS); })
	grep '^handoff_compare' $(HANDOFF_SDC_BUILD)/cases/handoff_sdc.log
