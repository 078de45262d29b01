# release 2.1.1: the project's own checks on the repaired cluster
# Release 2.1's checks, with the 2.1 tile and the repaired cluster's layout, netlist and parasitics.
REPAIR_CHECK_SETTINGS = SPARE_CHECK_BUILD=build/checks/repair SPARE_CHECK_CLUSTER=$(CLUSTER_R_BUILD) \
	SPARE_CHECK_CLUSTER_SIGNOFF=$(CLUSTER_R_SIGNOFF) SPARE_CHECK_CLUSTER_NAME=cluster_repair \
	SPARE_CHECK_SOURCES=cluster-repair-sources SPARE_CHECK_BANDS=cluster-repair-bands \
	SPARE_CHECK_IR_RUNS=$(SIGNOFF_RUNS)/repair-ir CHECK_CLUSTER_SDC_NAME=cluster_repair \
	SPARE_CHECK_RELEASE=2.1.1

.PHONY: repair-checks check-floorplan-repair repair-flat-boundary check-repair-reach check-repair-inventory \
	check-repair-hold-buffers repair-ir-phases repair-drop-maps repair-leaves

repair-checks repair-flat-boundary repair-ir-phases repair-drop-maps: repair-%:
	$(MAKE) --no-print-directory spares-$* $(REPAIR_CHECK_SETTINGS)

check-floorplan-repair:
	$(MAKE) --no-print-directory check-floorplan-spares $(REPAIR_CHECK_SETTINGS)

check-repair-reach check-repair-inventory check-repair-hold-buffers: check-repair-%:
	$(MAKE) --no-print-directory check-spare-$* $(REPAIR_CHECK_SETTINGS)

repair-leaves:
	$(MAKE) --no-print-directory spare-leaves $(REPAIR_CHECK_SETTINGS)

# The ring side's view of the core reset moves only at its clock's edges: the core and ring reset runs of the
# repair's bench, with a checker bound into the ring side that the sign-off bench may not hold. The bad case runs
# release 2.1's RTL, whose view falls with rst_n.
REPAIR_VIEW_BUILD = build/checks/repair/ring_view
REPAIR_VIEW_RUNS = core_reset ring_reset
REPAIR_VIEW_BENCH = $(addprefix $(CLUSTER_R_SOURCES)/tb/,cgra_model_pkg.sv ring_view_checker.sv cgra_cluster_tb.sv)

# $(1) RTL files, $(2) log folder
define repair_view_runs
	mkdir -p $(2)
	cat $(CHECKS_BUILD)/cells/cells.f > $(2)/files.f
	echo $(1) $(REPAIR_VIEW_BENCH) | tr ' ' '\n' >> $(2)/files.f
	status=0; \
	for run in $(REPAIR_VIEW_RUNS); do \
		$(call check_simulate_rtl,$(2)/files.f,cgra_cluster_tb,$(2)) +test=$$run +period_ns=1.176 \
			> $(2)/$$run.log 2>&1 || status=1; \
		echo "$$run: $$(grep -c "ring side's core_reset_n moved" $(2)/$$run.log) view errors, $$(tail -1 $(2)/$$run.log)"; \
	done; \
	exit $$status
endef

.PHONY: check-ring-view try-ring-view-bad

check-ring-view: cluster-repair-sources $(CHECKS_BUILD)/cells/cells.f
	$(call repair_view_runs,$(CLUSTER_R_RTL),$(REPAIR_VIEW_BUILD))

try-ring-view-bad: cluster-repair-sources cluster-spares-sources $(CHECKS_BUILD)/cells/cells.f
	$(MAKE) --no-print-directory check-ring-view-bad || true
	grep -q "ring side's core_reset_n moved" $(REPAIR_VIEW_BUILD)-bad/core_reset.log

.PHONY: check-ring-view-bad

check-ring-view-bad:
	$(call repair_view_runs,$(CLUSTER_S_RTL),$(REPAIR_VIEW_BUILD)-bad)
