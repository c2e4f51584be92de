TOPAZ_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TOPAZ_BUILD ?= $(TOPAZ_ROOT)/build
NUM_CORES ?= 4

ifeq ($(FLOW_HOME),)
  $(error FLOW_HOME is not set; it must point at the OpenROAD-flow-scripts flow folder)
endif

# RTL file lists are relative to RTL_ROOT
RTL_ROOT ?= $(TOPAZ_ROOT)

# Each level builds under build/LEVEL, one database per stage, so make restarts
# from the stage whose inputs changed
orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TOPAZ_ROOT)/flow/$(1)/config.mk \
	WORK_HOME=$(TOPAZ_BUILD)/$(1) \
	RESULTS_DIR=$(TOPAZ_BUILD)/$(1)/results \
	LOG_DIR=$(TOPAZ_BUILD)/$(1)/logs \
	REPORTS_DIR=$(TOPAZ_BUILD)/$(1)/reports \
	OBJECTS_DIR=$(TOPAZ_BUILD)/$(1)/objects \
	TOPAZ_ROOT=$(TOPAZ_ROOT) TOPAZ_BUILD=$(TOPAZ_BUILD) RTL_ROOT=$(RTL_ROOT) \
	NUM_CORES=$(NUM_CORES)

CTX_RESULTS := $(TOPAZ_BUILD)/topaz_ctx/results
CTX_VIEWS := $(TOPAZ_BUILD)/topaz_ctx/views

# STAGES
LEVELS := ctx rx
level_name = topaz_$(1)
STAGES := synth floorplan place cts route finish

define stage_rules
.PHONY: $(2)-$(1) do-$(2)-$(1)
$(2)-$(1):
	$$(call orfs,$(call level_name,$(1))) $(2)
do-$(2)-$(1):
	$$(call orfs,$(call level_name,$(1))) do-$(2)
endef
$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(eval $(call stage_rules,$(level),$(stage)))))

# Any ORFS target of one level, for example make ctx-do-3_4_place_resized
ctx-%:
	$(call orfs,topaz_ctx) $*
rx-%:
	$(call orfs,topaz_rx) $*

# The top reads the partition as a hardened macro
synth-rx floorplan-rx place-rx: views-ctx

# PARTITION VIEWS
# One openroad session per corner, so that each Liberty view carries its own
# corner's clock-to-output. VIEW_STAGE selects the partition database.
VIEW_STAGE ?= 3_place
CTX_VIEW_FILES := $(CTX_VIEWS)/topaz_ctx.lef $(foreach corner,slow typ fast,$(CTX_VIEWS)/topaz_ctx_$(corner).lib)

.PHONY: views-ctx
views-ctx: $(CTX_VIEW_FILES)

$(CTX_VIEW_FILES) &: $(CTX_RESULTS)/$(VIEW_STAGE).odb $(TOPAZ_ROOT)/constraints/topaz_ctx.func.sdc \
		$(TOPAZ_ROOT)/flow/topaz_ctx/budgets.tcl $(TOPAZ_ROOT)/flow/lib/write_views.tcl
	mkdir -p $(CTX_VIEWS)
	for corner in slow typ fast; do \
	  $(call orfs,topaz_ctx) run RUN_SCRIPT=$(TOPAZ_ROOT)/flow/lib/write_views.tcl \
	    CORNERS=$$corner VIEW_DB=$< VIEW_DIR=$(CTX_VIEWS) RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	done

$(CTX_RESULTS)/$(VIEW_STAGE).odb:
	$(call orfs,topaz_ctx) $(CTX_RESULTS)/$(VIEW_STAGE).odb

# CHECKS
# ci-place runs the partition through global placement and fails on an
# unconstrained endpoint, an unmatched constraint, an illegal macro or an open
# supply pin, then holds the result to the floorplan targets.
.PHONY: ci-place
ci-place:
	$(call orfs,topaz_ctx) $(CTX_RESULTS)/3_3_place_gp.odb
	$(call check_place,topaz_ctx,3_3_place_gp)
	$(call check_floorplan,topaz_ctx,3_3_place_gp)
	$(MAKE) --no-print-directory check-floorplan-fault

# The floorplan check must reject a partition whose lower SRAM is turned
.PHONY: check-floorplan-fault
check-floorplan-fault:
	log=$(TOPAZ_BUILD)/topaz_ctx/logs/check_floorplan_fault.log; \
	if $(call check_floorplan,topaz_ctx,3_3_place_gp,CHECK_PATCH=$(TOPAZ_ROOT)/tests/cases/flipped_sram.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan_fault) > $$log 2>&1; then \
	  echo "check_floorplan.tcl passed a turned SRAM"; exit 1; \
	fi; \
	grep -q "FAIL: lower SRAM .* in MX (is R0)" $$log || { echo "check_floorplan.tcl failed without naming the SRAM"; exit 1; }; \
	echo "check_floorplan.tcl rejects a turned SRAM"

check_place = for mode in func shift; do \
	  $(call orfs,$(1)) run RUN_SCRIPT=$(TOPAZ_ROOT)/flow/check_place.tcl CHECK_MODE=$$mode \
	    CHECK_DB=$(TOPAZ_BUILD)/$(1)/results/$(2).odb RUN_LOG_NAME_STEM=check_place_$(2)_$$mode || exit 1; \
	done
check_floorplan = $(call orfs,$(1)) run RUN_SCRIPT=$(TOPAZ_ROOT)/flow/check_floorplan.tcl \
	CHECK_DB=$(TOPAZ_BUILD)/$(1)/results/$(2).odb RUN_LOG_NAME_STEM=check_floorplan_$(2) $(3)

.PHONY: check-place-ctx check-place-rx check-floorplan-ctx check-floorplan-rx
check-place-ctx:
	$(call check_place,topaz_ctx,3_place)
check-place-rx:
	$(call check_place,topaz_rx,3_place)
check-floorplan-ctx:
	$(call check_floorplan,topaz_ctx,3_place)
check-floorplan-rx:
	$(call check_floorplan,topaz_rx,3_place)

.PHONY: clean-ctx clean-rx
clean-ctx:
	rm -rf $(TOPAZ_BUILD)/topaz_ctx
clean-rx:
	rm -rf $(TOPAZ_BUILD)/topaz_rx
