# stand-alone hand-off constraints of both levels
HANDOFF_SDC_ROOT = build/handoff
HANDOFF_SDC_BUILD = build/checks/handoff_sdc
HANDOFF_SDC_MODES = func shift capture
HANDOFF_SDC_CORNERS = SS FF
HANDOFF_SDC_THREADS = 2
HANDOFF_SDC_STA = sta -no_init -no_splash -threads $(HANDOFF_SDC_THREADS) -exit
HANDOFF_SDC_PYTHON = python3 -B
HANDOFF_SDC_PLATFORM = $(FLOW_HOME)/platforms/asap7
HANDOFF_SDC_TOLERANCE_PS = 0.1

# sign-off databases of each level, unless the including makefile names others
HANDOFF_TILE_NETLIST ?= build/signoff/tile/layout/final.v
HANDOFF_TILE_PARASITICS ?= build/signoff/tile/parasitics
HANDOFF_CLUSTER_NETLIST ?= build/signoff/cluster/layout/final.v
HANDOFF_CLUSTER_PARASITICS ?= build/signoff/cluster/parasitics
# the tile's timing views, which the cluster is timed with and which the tile's folder hands on
HANDOFF_TILE_VIEWS ?= build/tile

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

# $(1) level, $(2) netlist, $(3) parasitics folder, $(4) more inputs, $(5) mode
define handoff_sdc_mode
$(HANDOFF_SDC_ROOT)/$(1)/cgra_$(1)_$(5).sdc $(HANDOFF_SDC_BUILD)/$(1)_$(5)_writing.tsv &: $(2) \
		$(foreach corner,$(HANDOFF_SDC_CORNERS),$(3)/$(corner).spef) constraints/$(1)_$(5).sdc scripts/handoff_sdc.tcl $(4)
	mkdir -p $(HANDOFF_SDC_ROOT)/$(1) $(HANDOFF_SDC_BUILD)
	rm -f $(HANDOFF_SDC_BUILD)/$(1)_$(5)_writing.tsv
	HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(5) HANDOFF_PLATFORM=$(HANDOFF_SDC_PLATFORM) HANDOFF_NETLIST=$(2) \
		HANDOFF_SPEF_SS=$(3)/SS.spef HANDOFF_SPEF_FF=$(3)/FF.spef HANDOFF_CONSTRAINTS=constraints/$(1)_$(5).sdc \
		HANDOFF_TILE_LIBERTY_SS=$(HANDOFF_TILE_VIEWS)/cgra_tile_SS.lib \
		HANDOFF_TILE_LIBERTY_FF=$(HANDOFF_TILE_VIEWS)/cgra_tile_FF.lib \
		HANDOFF_OUTPUT=$(HANDOFF_SDC_ROOT)/$(1)/cgra_$(1)_$(5).sdc \
		HANDOFF_FIGURES=$(HANDOFF_SDC_BUILD)/$(1)_$(5)_writing.tsv \
		$(HANDOFF_SDC_STA) scripts/handoff_sdc.tcl > $(HANDOFF_SDC_BUILD)/$(1)_$(5)_writing.log 2>&1; \
		status=$$$$?; grep '^handoff_sdc' $(HANDOFF_SDC_BUILD)/$(1)_$(5)_writing.log; exit $$$$status

HANDOFF_SDC_FILES += $(HANDOFF_SDC_ROOT)/$(1)/cgra_$(1)_$(5).sdc

.PHONY: check-handoff-sdc-$(1)-$(5)
check-handoff-sdc: check-handoff-sdc-$(1)-$(5)

check-handoff-sdc-$(1)-$(5): handoff-sdc
	rm -f $(HANDOFF_SDC_BUILD)/$(1)_$(5)_handoff.tsv
	HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(5) HANDOFF_PLATFORM=$(HANDOFF_SDC_PLATFORM) \
		HANDOFF_FOLDER=$(HANDOFF_SDC_ROOT)/$(1) HANDOFF_TILE_FOLDER=$(HANDOFF_SDC_ROOT)/tile \
		HANDOFF_FIGURES=$(HANDOFF_SDC_BUILD)/$(1)_$(5)_handoff.tsv \
		$(HANDOFF_SDC_STA) scripts/handoff_timing.tcl > $(HANDOFF_SDC_BUILD)/$(1)_$(5)_handoff.log 2>&1; \
		status=$$$$?; grep '^handoff_timing\|^  ' $(HANDOFF_SDC_BUILD)/$(1)_$(5)_handoff.log; \
		$(HANDOFF_SDC_PYTHON) scripts/handoff_compare.py $(HANDOFF_SDC_BUILD)/$(1)_$(5)_writing.tsv \
		$(HANDOFF_SDC_BUILD)/$(1)_$(5)_handoff.tsv --tolerance-ps $(HANDOFF_SDC_TOLERANCE_PS) && exit $$$$status
endef

HANDOFF_SDC_FILES =
HANDOFF_TILE_VIEW_FILES = $(foreach corner,$(HANDOFF_SDC_CORNERS),$(HANDOFF_TILE_VIEWS)/cgra_tile_$(corner).lib)
$(eval $(call handoff_sdc_level,tile,$(HANDOFF_TILE_NETLIST),$(HANDOFF_TILE_PARASITICS)))
$(eval $(call handoff_sdc_level,cluster,$(HANDOFF_CLUSTER_NETLIST),$(HANDOFF_CLUSTER_PARASITICS)))
$(foreach mode,$(HANDOFF_SDC_MODES),$(eval $(call handoff_sdc_mode,tile,$(HANDOFF_TILE_NETLIST),$(HANDOFF_TILE_PARASITICS),,$(mode))))
$(foreach mode,$(HANDOFF_SDC_MODES),$(eval $(call handoff_sdc_mode,cluster,$(HANDOFF_CLUSTER_NETLIST),$(HANDOFF_CLUSTER_PARASITICS),$(HANDOFF_TILE_VIEW_FILES),$(mode))))

# The cluster's fresh session reads the tile's views from the tile's folder, as an integrator would.
$(HANDOFF_SDC_ROOT)/tile/cgra_tile_%.lib: $(HANDOFF_TILE_VIEWS)/cgra_tile_%.lib
	mkdir -p $(@D)
	cp $< $@

handoff-sdc: $(HANDOFF_SDC_FILES) $(foreach corner,$(HANDOFF_SDC_CORNERS),$(HANDOFF_SDC_ROOT)/tile/cgra_tile_$(corner).lib)

# the comparison on its bad case
# The case is the tile's shift constraints as written from the current layout, less the output delays of idle,
# so that idle becomes an unconstrained endpoint. A new tile layout renames its reference pin and then the case must
# be written again.
HANDOFF_SDC_BAD = tests/cases/handoff_sdc/cgra_tile_shift_idle_free.sdc

try-handoff-sdc-bad: $(HANDOFF_SDC_ROOT)/tile/cgra_tile_shift.sdc $(HANDOFF_SDC_FILES)
	mkdir -p $(HANDOFF_SDC_BUILD)/cases
	$(call expect_failure,handoff_compare,$(HANDOFF_SDC_BUILD)/cases/handoff_sdc.log,FAIL tile shift all unconstrained_endpoints: 0 in the writing session,\
		{ HANDOFF_LEVEL=tile HANDOFF_MODE=shift HANDOFF_PLATFORM=$(HANDOFF_SDC_PLATFORM) \
		HANDOFF_FOLDER=$(HANDOFF_SDC_ROOT)/tile HANDOFF_SDC=$(HANDOFF_SDC_BAD) \
		HANDOFF_FIGURES=$(HANDOFF_SDC_BUILD)/cases/tile_shift_bad.tsv \
		$(HANDOFF_SDC_STA) scripts/handoff_timing.tcl && \
		$(HANDOFF_SDC_PYTHON) scripts/handoff_compare.py $(HANDOFF_SDC_BUILD)/tile_shift_writing.tsv \
		$(HANDOFF_SDC_BUILD)/cases/tile_shift_bad.tsv --tolerance-ps $(HANDOFF_SDC_TOLERANCE_PS); })
	grep '^handoff_compare' $(HANDOFF_SDC_BUILD)/cases/handoff_sdc.log
