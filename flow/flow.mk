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
# The routed partition's clock table at slow is written beside its views,
# since the top's tree tuning reads its mean latency; an earlier stage has no
# tree, and views from it (CI's synthesis of the top) go without the table.
# One openroad session per corner, so that each Liberty view carries its own
# corner's clock-to-output. Each view is timed as sign-off times its corner:
# with the corner's capacitance factor (CORNER_CAP) on the flow's SPEF, and
# with the 5% derates in its setup and hold arcs (flow/lib/derated_model.tcl).
# VIEW_STAGE selects the partition database. The
# views are written to a scratch folder and a file is replaced only when its
# content differs, since the top's synthesis reads them: the same views
# written again leave the top's results standing.
VIEW_STAGE ?= 6_final
# Sign-off's capacitance unit at each corner whose parasitics the flow's
# nominal SPEF stands for (flow/lib/eco.tcl, CORNER CAPACITANCE)
CORNER_CAP := slow:1.12 fast:0.88
CTX_VIEW_FILES := $(CTX_VIEWS)/topaz_ctx.lef $(foreach corner,slow typ fast,$(CTX_VIEWS)/topaz_ctx_$(corner).lib)
CTX_VIEW_STAMP := $(CTX_VIEWS)/written.$(VIEW_STAGE)

.PHONY: views-ctx
views-ctx: $(CTX_VIEW_STAMP)

$(CTX_VIEW_STAMP): $(CTX_RESULTS)/$(VIEW_STAGE).odb $(TOPAZ_ROOT)/constraints/topaz_ctx.func.sdc \
		$(TOPAZ_ROOT)/flow/topaz_ctx/budgets.tcl $(TOPAZ_ROOT)/flow/lib/write_views.tcl \
		$(TOPAZ_ROOT)/flow/lib/derated_model.tcl $(TOPAZ_ROOT)/flow/flow.mk
	rm -rf $(CTX_VIEWS)/scratch && mkdir -p $(CTX_VIEWS)/scratch
	for corner in slow typ fast; do \
	  $(call orfs,topaz_ctx) run RUN_SCRIPT=$(TOPAZ_ROOT)/flow/lib/write_views.tcl \
	    CORNERS=$$corner VIEW_DB=$< VIEW_DIR=$(CTX_VIEWS)/scratch VIEW_CORNER_CAP="$(CORNER_CAP)" \
	    RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	done
	for file in $(notdir $(CTX_VIEW_FILES)); do \
	  if cmp -s $(CTX_VIEWS)/scratch/$$file $(CTX_VIEWS)/$$file; then \
	    echo "$$file unchanged"; \
	  else \
	    mv $(CTX_VIEWS)/scratch/$$file $(CTX_VIEWS)/$$file && echo "$$file replaced"; \
	  fi; \
	done
	$(if $(filter 6_final,$(VIEW_STAGE)),$(MAKE) --no-print-directory clock-trees-ctx PHYS_STAGE=6_final PHYS_CORNERS=slow || \
	  [ -s $(call phys_reports,topaz_ctx,6_final)/clock_trees_slow.tsv ])
	rm -rf $(CTX_VIEWS)/scratch $(CTX_VIEWS)/written.* && touch $@

$(CTX_RESULTS)/$(VIEW_STAGE).odb:
	$(call orfs,topaz_ctx) $(CTX_RESULTS)/$(VIEW_STAGE).odb

# The derated model's own check must reject a model whose setup arc differs
# from its search; it runs on the slow view of the placed partition.
FAULT_VIEW_STAGE ?= 3_3_place_gp
.PHONY: derated-model-fault
derated-model-fault:
	@dir=$(TOPAZ_BUILD)/faults/derated_model; log=$(TOPAZ_BUILD)/faults/derated_model.log; \
	rm -rf $$dir && mkdir -p $$dir; \
	if $(call orfs,topaz_ctx) run RUN_SCRIPT=$(TOPAZ_ROOT)/flow/lib/write_views.tcl CORNERS=slow \
	  VIEW_DB=$(CTX_RESULTS)/$(FAULT_VIEW_STAGE).odb VIEW_DIR=$$dir VIEW_CORNER_CAP="$(CORNER_CAP)" \
	  DERATED_MODEL_PATCH=$(TOPAZ_ROOT)/tests/cases/model_arc_shifted.tcl RUN_LOG_NAME_STEM=derated_model_fault > $$log 2>&1; then \
	  echo "derated_model: the check passed a shifted arc"; exit 1; \
	fi; \
	grep -q "model fault: core_rst_n setup arc moved" $$log && \
	grep -q "derated_model: the search differs from the model by up to 0.01" $$log || \
	  { echo "derated_model: the check did not reject the shifted arc with its own verdict (see $$log)"; exit 1; }; \
	echo "derated_model: the check rejects a shifted arc"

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

# The chain check must reject a partition whose chain is cut
.PHONY: check-scan-fault
check-scan-fault:
	log=$(TOPAZ_BUILD)/topaz_ctx/logs/check_scan_fault.log; \
	if $(call check_floorplan,topaz_ctx,3_3_place_gp,CHECK_PATCH=$(TOPAZ_ROOT)/tests/cases/scan_cut_chain.tcl \
	  RUN_LOG_NAME_STEM=check_scan_fault) > $$log 2>&1; then \
	  echo "check_scan.tcl passed a cut chain"; exit 1; \
	fi; \
	grep -q "FAIL: chain scan_in.* then stops at net" $$log || { echo "check_scan.tcl failed without naming the chain"; exit 1; }; \
	echo "check_scan.tcl rejects a cut chain"

# The chain check must reject a lane segment that enters a core flip-flop
# without a lockup latch, on a placed top
.PHONY: check-lockup-fault
check-lockup-fault:
	log=$(TOPAZ_BUILD)/topaz_rx/logs/check_lockup_fault.log; \
	if $(call check_floorplan,topaz_rx,3_3_place_gp,CHECK_PATCH=$(TOPAZ_ROOT)/tests/cases/scan_no_lockup.tcl \
	  RUN_LOG_NAME_STEM=check_lockup_fault) > $$log 2>&1; then \
	  echo "check_scan.tcl passed a chain without its lockup latch"; exit 1; \
	fi; \
	grep -q "FAIL: chain scan_in.* through one lockup latch" $$log || { echo "check_scan.tcl failed without naming the chain"; exit 1; }; \
	echo "check_scan.tcl rejects a chain without its lockup latch"

# The floorplan check must reject the top on a 1.71:1 outline
.PHONY: check-floorplan-rx-fault
check-floorplan-rx-fault:
	log=$(TOPAZ_BUILD)/topaz_rx/logs/check_floorplan_rx_fault.log; \
	if $(call check_floorplan,topaz_rx,$(FLOORPLAN_STAGE),CHECK_PATCH=$(TOPAZ_ROOT)/tests/cases/wide_outline.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan_rx_fault) > $$log 2>&1; then \
	  echo "check_floorplan.tcl passed a 1.71:1 outline"; exit 1; \
	fi; \
	grep -q "FAIL: aspect 1.71:1" $$log || { echo "check_floorplan.tcl failed without naming the aspect"; exit 1; }; \
	echo "check_floorplan.tcl rejects a 1.71:1 outline"

check_place = for mode in func shift; do \
	  $(call orfs,$(1)) run RUN_SCRIPT=$(TOPAZ_ROOT)/flow/check_place.tcl CHECK_MODE=$$mode \
	    CHECK_DB=$(TOPAZ_BUILD)/$(1)/results/$(2).odb RUN_LOG_NAME_STEM=check_place_$(2)_$$mode || exit 1; \
	done
check_floorplan = $(call orfs,$(1)) run RUN_SCRIPT=$(TOPAZ_ROOT)/flow/check_floorplan.tcl \
	CHECK_DB=$(TOPAZ_BUILD)/$(1)/results/$(2).odb RUN_LOG_NAME_STEM=check_floorplan_$(2) $(3)

# FLOORPLAN_STAGE selects the database of the floorplan checks, for example
# 4_cts once the tree is built
FLOORPLAN_STAGE ?= 3_place

.PHONY: check-place-ctx check-place-rx check-floorplan-ctx check-floorplan-rx
check-place-ctx:
	$(call check_place,topaz_ctx,3_place)
check-place-rx:
	$(call check_place,topaz_rx,3_place)
check-floorplan-ctx:
	$(call check_floorplan,topaz_ctx,$(FLOORPLAN_STAGE))
check-floorplan-rx:
	$(call check_floorplan,topaz_rx,$(FLOORPLAN_STAGE))

.PHONY: clean-ctx clean-rx
clean-ctx:
	rm -rf $(TOPAZ_BUILD)/topaz_ctx
clean-rx:
	rm -rf $(TOPAZ_BUILD)/topaz_rx

# SCAN SHIFT SIMULATION
# The written netlist of each level shifts a pattern through every chain.
# SCAN_STAGE selects the databases, for example 6_final once both are routed.
SCAN_STAGE ?= 3_place
scan_sim = python3 $(TOPAZ_ROOT)/scripts/scan_sim.py $(1) --build $(TOPAZ_BUILD) --stage $(SCAN_STAGE) \
	--partition-stage $(SCAN_STAGE) --threads $(NUM_CORES)

.PHONY: scan-sim-ctx scan-sim-rx scan-sim-fault
scan-sim-ctx:
	$(call scan_sim,topaz_ctx)
scan-sim-rx:
	$(call scan_sim,topaz_rx)

# The simulation must reject a partition netlist with a cut chain
scan-sim-fault:
	log=$(TOPAZ_BUILD)/topaz_ctx/logs/scan_sim_fault.log; \
	if $(call scan_sim,topaz_ctx) --work $(TOPAZ_BUILD)/topaz_ctx/scan_sim_fault \
	  --patch $(TOPAZ_ROOT)/tests/cases/scan_cut_netlist.py > $$log 2>&1; then \
	  echo "scan_sim.py passed a cut chain"; exit 1; \
	fi; \
	grep -q "^FAIL: chain" $$log || { echo "scan_sim.py failed without naming the chain"; exit 1; }; \
	echo "scan_sim.py rejects a cut chain"

# SIGN-OFF BUILD
# Both levels from RTL to GDS: the partition first with its ECO round, its
# views from the repaired database, then the top on them and its own round.
# scripts/signoff.sh then runs the sign-off command at both levels and the
# project's own checks, and the hand-off views are written last, since they
# take sign-off's parasitics.
.PHONY: finish-all handoff signoff
finish-all:
	$(call orfs,topaz_ctx) finish
	$(MAKE) --no-print-directory eco-ctx
	$(MAKE) --no-print-directory views-ctx VIEW_STAGE=6_final
	$(call orfs,topaz_rx) finish
	$(MAKE) --no-print-directory eco-rx
	$(MAKE) --no-print-directory eco-trim-rx

# HAND-OFF VIEWS
# Each level's GDS, netlist with and without supplies, abstract with antenna
# areas, Liberty and SPEF at slow, typ and fast, and constraints per mode that
# read no other file, under build/handoff/LEVEL. The platform's extraction
# rules hold one nominal corner, so the SPEF of each corner is sign-off's own
# (HANDOFF_SIGNOFF/LEVEL/parasitics), and sign-off must have run first. One
# openroad session per mode and corner, so that each Liberty view carries its
# own corner's clock-to-output. handoff-views writes from the routed databases
# that HANDOFF_BUILD holds, with no flow step rerun.
HANDOFF := $(TOPAZ_BUILD)/handoff
HANDOFF_BUILD ?= $(TOPAZ_BUILD)
HANDOFF_SIGNOFF ?= $(HANDOFF_BUILD)/signoff
HANDOFF_SPEF_topaz_ctx ?= $(HANDOFF_SIGNOFF)/topaz_ctx/parasitics
HANDOFF_SPEF_topaz_rx ?= $(HANDOFF_SIGNOFF)/topaz_rx/parasitics
HANDOFF_CORNERS := slow typ fast
HANDOFF_THREADS ?= $(NUM_CORES)

# handoff_session = level, step, corners, further variables
handoff_session = $(call orfs,$(1)) run RUN_SCRIPT=$(TOPAZ_ROOT)/flow/lib/handoff_views.tcl \
	HANDOFF_STEP=$(2) CORNERS="$(3)" HANDOFF_DB=$(HANDOFF_BUILD)/$(1)/results/6_final.odb \
	HANDOFF_SPEF_DIR=$(HANDOFF_SPEF_$(1)) HANDOFF_DIR=$(HANDOFF)/$(1) PARTITION_VIEWS=$(HANDOFF)/topaz_ctx \
	NUM_CORES=$(HANDOFF_THREADS) $(4)

# The SPEF files keep sign-off's net names, which the netlists share
handoff_level = rm -rf $(HANDOFF)/$(1) && mkdir -p $(HANDOFF)/$(1) && \
	cp $(HANDOFF_BUILD)/$(1)/results/6_final.gds $(HANDOFF)/$(1)/$(1).gds && \
	for corner in $(HANDOFF_CORNERS); do \
	  spef=$$(echo $(HANDOFF_SPEF_$(1))/$${corner}_*.spef); \
	  [ -f "$$spef" ] || { echo "handoff: no $${corner}_*.spef in $(HANDOFF_SPEF_$(1))"; exit 1; }; \
	  cp $$spef $(HANDOFF)/$(1)/$(1)_$$corner.spef || exit 1; \
	  for mode in func shift; do \
	    $(call handoff_session,$(1),corner,$$corner,HANDOFF_MODE=$$mode RUN_LOG_NAME_STEM=handoff_$${mode}_$$corner) \
	      || exit 1; \
	  done; \
	done && \
	for mode in func shift; do \
	  $(call handoff_session,$(1),sdc,slow fast,HANDOFF_MODE=$$mode RUN_LOG_NAME_STEM=handoff_sdc_$$mode) || exit 1; \
	done && \
	ls -l $(HANDOFF)/$(1)

.PHONY: handoff handoff-views handoff-views-ctx handoff-views-rx
handoff: finish-all
	$(MAKE) --no-print-directory handoff-views

handoff-views: handoff-views-ctx
	$(MAKE) --no-print-directory handoff-views-rx
handoff-views-ctx:
	$(call handoff_level,topaz_ctx)
handoff-views-rx:
	$(call handoff_level,topaz_rx)

# READ-BACK
# The top's netlist, SPEF and constraints from the hand-off, timed in sta
# against the partition's Liberty of each mode and corner, and compared with
# flat timing (FLAT_DIR, as make flat-timing writes it). A partition view from
# another corner or an older database moves the boundary figures. The
# tolerance covers what a Liberty model cannot hold: its setup and hold arcs
# are single values, taken at the model's ideal input and clock slews, whatever
# slews the top drives into the partition.
READBACK_TOLERANCE ?= 0.1
FLAT_DIR ?= $(TOPAZ_BUILD)/flat_timing
readback_session = FLOW_HOME=$(FLOW_HOME) HANDOFF_DIR=$(HANDOFF) READBACK_MODE=$(1) READBACK_CORNER=$(2) FLAT_DIR=$(FLAT_DIR) \
	READBACK_TOLERANCE=$(READBACK_TOLERANCE) READBACK_THREADS=$(PHYS_THREADS) $(3) \
	sta -no_init -no_splash -exit $(TOPAZ_ROOT)/scripts/handoff_readback.tcl

.PHONY: handoff-readback handoff-readback-fault
handoff-readback:
	mkdir -p $(HANDOFF)/readback; status=0; \
	for mode in $(FLAT_MODES); do for corner in $(PHYS_CORNERS); do \
	  log=$(HANDOFF)/readback/readback_$${mode}_$$corner.log; \
	  $(call readback_session,$$mode,$$corner) > $$log 2>&1 || status=1; \
	  cat $$log; \
	done; done; exit $$status

# The slow corner read against the partition's fast view, whose clock-to-output
# arcs are too short for the top's hold
handoff-readback-fault:
	@$(call phys_fault,handoff_readback_fault,^FAIL: func hold at slow across the partition boundary,\
	  $(call readback_session,func,slow,READBACK_PARTITION_LIB=$(HANDOFF)/topaz_ctx/topaz_ctx_fast.lib))

# The partition's sign-off runs beside the top's flow, since both take hours
# and the top reads only the partition's views. Stage and check times are
# written to build/signoff/times.log.
SIGNOFF_FLOW_CORES ?= 6
SIGNOFF_JOBS ?= 6
signoff:
	mkdir -p $(TOPAZ_BUILD)/signoff; times=$(TOPAZ_BUILD)/signoff/times.log; \
	stamp() { echo "$$(date -u +%H:%M:%S) $$1" | tee -a $$times; }; \
	stamp "start $$(git -C $(TOPAZ_ROOT) rev-parse --short HEAD)"; \
	$(call orfs,topaz_ctx) finish NUM_CORES=$(SIGNOFF_FLOW_CORES) || exit 1; stamp "topaz_ctx finish"; \
	$(MAKE) --no-print-directory eco-ctx NUM_CORES=$(SIGNOFF_FLOW_CORES) || exit 1; stamp "topaz_ctx eco"; \
	$(MAKE) --no-print-directory views-ctx VIEW_STAGE=6_final || exit 1; stamp "topaz_ctx views"; \
	SIGNOFF_JOBS=$(SIGNOFF_JOBS) bash $(TOPAZ_ROOT)/scripts/signoff.sh topaz_ctx > $(TOPAZ_BUILD)/signoff/topaz_ctx.out 2>&1 & \
	ctx=$$!; status=0; \
	$(call orfs,topaz_rx) finish NUM_CORES=$(SIGNOFF_FLOW_CORES) || status=1; stamp "topaz_rx finish"; \
	[ $$status -ne 0 ] || $(MAKE) --no-print-directory eco-rx NUM_CORES=$(SIGNOFF_FLOW_CORES) || status=1; stamp "topaz_rx eco"; \
	[ $$status -ne 0 ] || $(MAKE) --no-print-directory eco-trim-rx NUM_CORES=$(SIGNOFF_FLOW_CORES) || status=1; stamp "topaz_rx skew trim"; \
	wait $$ctx || status=1; cat $(TOPAZ_BUILD)/signoff/topaz_ctx.out | tee -a $$times; \
	[ $$status -ne 0 ] || SIGNOFF_JOBS=$(SIGNOFF_JOBS) bash $(TOPAZ_ROOT)/scripts/signoff.sh topaz_rx | tee -a $$times || status=1; \
	SIGNOFF_JOBS=$(SIGNOFF_JOBS) bash $(TOPAZ_ROOT)/scripts/signoff.sh --checks | tee -a $$times || status=1; \
	$(MAKE) --no-print-directory handoff-views || status=1; stamp "handoff views"; \
	$(MAKE) --no-print-directory handoff-readback || status=1; stamp "handoff read-back"; \
	stamp "end, status $$status"; exit $$status

# OWN CHECKS
# Each prints one result line and exits 1 on a miss and 2 when it cannot judge.
# The fault targets run a check on a patched copy of the RTL and pass only when
# the check rejects it with its own verdict.
CHECK_BUILD ?= $(TOPAZ_BUILD)/checks
CHECK_THREADS ?= 2
PYTHON_CHECK = /usr/bin/python3 $(TOPAZ_ROOT)/scripts
# Netlists for power, for example 6_final once both levels are routed. Routed
# netlists are simulated themselves, clock trees included, and read with their
# SPEF. Their table is written to doc/power.rst, where POWER_RUN names the run
# whose databases POWER_BUILD holds.
POWER_STAGE ?= 1_2_yosys
POWER_BUILD ?= $(TOPAZ_BUILD)
POWER_RUN ?=
POWER_DOC ?= $(TOPAZ_ROOT)/doc/power.rst
POWER_TOP_NETLIST ?= $(POWER_BUILD)/topaz_rx/results/$(POWER_STAGE).v
power_routed = $(filter 6_final,$(POWER_STAGE))
POWER_CHECK = $(PYTHON_CHECK)/check_idle_power.py --threads $(CHECK_THREADS) \
	--top-netlist $(POWER_TOP_NETLIST) \
	--ctx-netlist $(POWER_BUILD)/topaz_ctx/results/$(POWER_STAGE).v \
	$(if $(power_routed),--top-spef $(POWER_BUILD)/topaz_rx/results/6_final.spef \
	  --ctx-spef $(POWER_BUILD)/topaz_ctx/results/6_final.spef)

.PHONY: check-reset-4state check-stage-count power-idle own-checks
check-reset-4state:
	$(PYTHON_CHECK)/check_reset_4state.py --build $(CHECK_BUILD)/reset_4state
check-stage-count:
	$(PYTHON_CHECK)/check_stage_count.py --build $(CHECK_BUILD)/stage_count
power-idle:
	$(POWER_CHECK) --build $(CHECK_BUILD)/idle_power$(if $(power_routed),_routed --doc $(POWER_DOC) --run "$(POWER_RUN)")
own-checks: check-reset-4state check-stage-count power-idle

# fault_check = name, patch, command
fault_check = rm -rf $(CHECK_BUILD)/$(1)/rtl_copy && mkdir -p $(CHECK_BUILD)/$(1)/rtl_copy && \
	cp -r $(TOPAZ_ROOT)/rtl $(CHECK_BUILD)/$(1)/rtl_copy/ && \
	patch -p1 --forward --batch -d $(CHECK_BUILD)/$(1)/rtl_copy < $(TOPAZ_ROOT)/tests/cases/$(2) && \
	{ $(3) --rtl-root $(CHECK_BUILD)/$(1)/rtl_copy --build $(CHECK_BUILD)/$(1) > $(CHECK_BUILD)/$(1).log 2>&1; \
	  status=$$?; cat $(CHECK_BUILD)/$(1).log; \
	  if [ $$status -eq 1 ] && grep -q ": FAIL$$" $(CHECK_BUILD)/$(1).log; then echo "$(1): the check rejects $(2)"; \
	  else echo "$(1): the check did not reject $(2) (exit $$status)"; exit 1; fi; }

.PHONY: check-reset-4state-fault check-stage-count-fault power-idle-fault own-checks-fault
check-reset-4state-fault:
	@$(call fault_check,reset_4state_fault,lost_busy_reset.patch,$(PYTHON_CHECK)/check_reset_4state.py)
check-stage-count-fault:
	@$(call fault_check,stage_count_fault,deep_fanout.patch,$(PYTHON_CHECK)/check_stage_count.py)
power-idle-fault:
	@$(call fault_check,idle_power_fault,open_partition_gates.patch,$(POWER_CHECK))
own-checks-fault: check-reset-4state-fault check-stage-count-fault power-idle-fault

# The routed top with its partitions' root clock gates held open
POWER_FAULT_BUILD = $(CHECK_BUILD)/idle_power_open_gates
.PHONY: power-idle-routed-fault
power-idle-routed-fault:
	@mkdir -p $(POWER_FAULT_BUILD)
	@sed -E "s/^( sg13g2_slgcp_1 \\\\g_partition_gate\[[0-3]\]\.u_gate\.u_cell +\(\.GATE\()[^)]*\)/\11'b1)/" \
	  $(POWER_BUILD)/topaz_rx/results/6_final.v > $(POWER_FAULT_BUILD)/topaz_rx.v
	@[ "$$(grep -c "GATE(1'b1)" $(POWER_FAULT_BUILD)/topaz_rx.v)" -eq 4 ] || \
	  { echo "power-idle-routed-fault: the four gates were not found"; exit 1; }
	@$(MAKE) --no-print-directory power-idle POWER_STAGE=6_final POWER_DOC=$(POWER_FAULT_BUILD)/power.rst \
	  CHECK_BUILD=$(POWER_FAULT_BUILD) POWER_TOP_NETLIST=$(POWER_FAULT_BUILD)/topaz_rx.v \
	  > $(POWER_FAULT_BUILD).log 2>&1; \
	status=$$?; tail -n 3 $(POWER_FAULT_BUILD).log; \
	if grep -q "^power-idle: .*: FAIL$$" $(POWER_FAULT_BUILD).log; then \
	  echo "power-idle-routed-fault: the check rejects open partition gates"; \
	else echo "power-idle-routed-fault: the check did not reject open partition gates (exit $$status)"; exit 1; fi

# PHYSICAL CHECKS
# Clock trees, Gray buses and IR drop read PHYS_STAGE of each level from
# PHYS_BUILD, one openroad session per corner. Flat timing reads both levels'
# final netlists and parasitics into sta. Reports and logs are written under
# TOPAZ_BUILD, so a build that is only read can be checked from another folder.
PHYS_STAGE ?= 6_final
PHYS_BUILD ?= $(TOPAZ_BUILD)
PHYS_CORNERS ?= slow fast
PHYS_THREADS ?= 2
# The partition stage whose clock table and IR summary the top reads
CTX_PHYS_STAGE ?= $(PHYS_STAGE)
IR_CORNER ?= typ
# The workload's activity from the routed power run (make power-idle
# POWER_STAGE=6_final); the tool's default activity draws about three times
# the workload's power (runs/ctx-grid-1.rst). The partition takes u_ctx0's.
# make power-idle writes it under idle_power_routed when POWER_STAGE is 6_final,
# as make signoff runs it; make signoff of 38da18c found it missing there.
IR_ACTIVITY ?= $(CHECK_BUILD)/idle_power$(if $(power_routed),_routed)/load_activity.tcl
IR_SCOPE ?= u_ctx0
# The top database whose TopMetal2 straps feed the partition grid
IR_TOP_DB ?= $(PHYS_BUILD)/topaz_rx/results/$(PHYS_STAGE).odb
TECH_LEF_FILE ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef

phys_reports = $(TOPAZ_BUILD)/$(1)/reports/phys_$(2)
phys_spef = $(if $(filter 6_final,$(2)),$(PHYS_BUILD)/$(1)/results/6_final.spef)

# phys_session = level, stage, script, corner, further variables
phys_session = $(call orfs,$(1)) run RUN_SCRIPT=$(TOPAZ_ROOT)/scripts/$(3).tcl CORNERS=$(4) \
	CHECK_DB=$(PHYS_BUILD)/$(1)/results/$(2).odb CHECK_SPEF=$(call phys_spef,$(1),$(2)) \
	PARTITION_VIEWS=$(PHYS_BUILD)/topaz_ctx/views REPORTS_DIR=$(call phys_reports,$(1),$(2)) \
	RUN_LOG_NAME_STEM=$(3)_$(2)_$(4) NUM_CORES=$(PHYS_THREADS) $(5)

# A miss at one corner does not stop the next
phys_corners = status=0; for corner in $(PHYS_CORNERS); do \
	  $(call phys_session,$(1),$(2),$(3),$$corner,$(4)) || status=1; \
	done; exit $$status

# phys_fault = name, log pattern of the verdict, commands; passes only on a
# miss that the check judged, with no figure left open
phys_fault = log=$(TOPAZ_BUILD)/faults/$(1).log; mkdir -p $(TOPAZ_BUILD)/faults; \
	if { $(3); } > $$log 2>&1; then echo "$(1): the check passed the bad input"; exit 1; fi; \
	if grep -q -E "$(2)" $$log && grep -q -E "^[1-9][0-9]* failed, 0 not judged" $$log; then \
	  echo "$(1): the check rejects the bad input"; \
	else echo "$(1): the check did not reject the bad input with its own verdict (see $$log)"; exit 1; fi

.PHONY: clock-trees-ctx clock-trees-rx clock-trees clock-trees-fault
clock-trees-ctx:
	$(call phys_corners,topaz_ctx,$(PHYS_STAGE),clock_trees)
clock-trees-rx:
	$(call phys_corners,topaz_rx,$(PHYS_STAGE),clock_trees,\
	  CTX_CLOCK_TABLE=$(call phys_reports,topaz_ctx,$(CTX_PHYS_STAGE))/clock_trees_$$corner.tsv)
clock-trees: clock-trees-ctx clock-trees-rx

# One leaf buffer of the partition's core tree loses its output net
clock-trees-fault:
	@$(call phys_fault,clock_trees_fault,^FAIL: [0-9]+ flip-flop or SRAM clock pins are reached by no clock,\
	  $(call phys_session,topaz_ctx,$(PHYS_STAGE),clock_trees,slow,\
	    CHECK_PATCH=$(TOPAZ_ROOT)/tests/cases/clock_cut_buffer.tcl RUN_LOG_NAME_STEM=clock_trees_fault \
	    REPORTS_DIR=$(TOPAZ_BUILD)/faults/clock_trees))

.PHONY: gray-buses gray-buses-table gray-buses-fault
gray-buses:
	$(call phys_corners,topaz_rx,$(PHYS_STAGE),gray_buses)

# GRAY-BUS TABLE
# Old figures are removed first, so that a session that stops leaves none
# behind. The table is written even when a bus misses, and the target still
# fails then. GRAY_RUN names the run whose database PHYS_BUILD holds.
GRAY_TABLE ?= $(TOPAZ_ROOT)/doc/gray_buses.rst
GRAY_RUN ?=
GRAY_FIELDS = $(call phys_reports,topaz_rx,$(PHYS_STAGE))
gray-buses-table:
	rm -f $(foreach corner,$(PHYS_CORNERS),$(GRAY_FIELDS)/gray_buses_$(corner).tsv)
	status=0; $(MAKE) --no-print-directory gray-buses || status=$$?; \
	/usr/bin/python3 $(TOPAZ_ROOT)/scripts/gray_buses_table.py $(GRAY_FIELDS) --corners "$(PHYS_CORNERS)" \
	  --run "$(GRAY_RUN)" --output $(GRAY_TABLE) || exit 2; \
	exit $$status

# Bit 2 of lane 0's write pointer runs through three delay cells
gray-buses-fault:
	@$(call phys_fault,gray_buses_fault,^FAIL: lane0_write pointer spread,\
	  $(call phys_session,topaz_rx,$(PHYS_STAGE),gray_buses,slow,\
	    CHECK_PATCH=$(TOPAZ_ROOT)/tests/cases/gray_bit_delayed.tcl RUN_LOG_NAME_STEM=gray_buses_fault \
	    REPORTS_DIR=$(TOPAZ_BUILD)/faults/gray_buses))

# FLAT TIMING
# Flat timing reads what the sign-off run wrote (layout/final.v and a SPEF per
# corner). The flow's 6_final.v leaves out the antenna diodes that its own
# 6_final.spef holds, so those nets stay partly unannotated and the check
# gives no figure; FLAT_FROM = flow reads the flow's results all the same.
FLAT_FROM ?= signoff
FLAT_MODES ?= func shift
flat_netlist = $(if $(filter signoff,$(FLAT_FROM)),$(PHYS_BUILD)/signoff/$(1)/layout/final.v,$(PHYS_BUILD)/$(1)/results/6_final.v)
# Sign-off names its SPEF files after the full corner (slow_1p08V_125C.spef)
flat_spef = $(if $(filter signoff,$(FLAT_FROM)),$$(echo $(PHYS_BUILD)/signoff/$(1)/parasitics/$(2)_*.spef),$(PHYS_BUILD)/$(1)/results/6_final.spef)

# flat_session = mode, corner, further variables
flat_session = TOPAZ_ROOT=$(TOPAZ_ROOT) FLOW_HOME=$(FLOW_HOME) FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_THREADS=$(PHYS_THREADS) \
	FLAT_TOP_NETLIST=$(call flat_netlist,topaz_rx) FLAT_CTX_NETLIST=$(call flat_netlist,topaz_ctx) \
	FLAT_TOP_SPEF=$(call flat_spef,topaz_rx,$(2)) FLAT_CTX_SPEF=$(call flat_spef,topaz_ctx,$(2)) \
	FLAT_REPORT_DIR=$(TOPAZ_BUILD)/flat_timing $(3) sta -no_init -no_splash -exit $(TOPAZ_ROOT)/scripts/flat_timing.tcl

.PHONY: flat-timing flat-timing-fault
flat-timing:
	mkdir -p $(TOPAZ_BUILD)/flat_timing; status=0; \
	for mode in $(FLAT_MODES); do for corner in $(PHYS_CORNERS); do \
	  log=$(TOPAZ_BUILD)/flat_timing/flat_timing_$${mode}_$$corner.log; \
	  $(call flat_session,$$mode,$${corner}) > $$log 2>&1 || status=1; \
	  cat $$log; \
	done; done; exit $$status

# A chain of delay cells ahead of a stream input register of u_ctx0
flat-timing-fault:
	@$(call phys_fault,flat_timing_fault,^FAIL: func setup at slow,\
	  $(call flat_session,func,slow,FLAT_PATCH=$(TOPAZ_ROOT)/tests/cases/flat_boundary_delayed.tcl \
	    FLAT_REPORT_DIR=$(TOPAZ_BUILD)/faults/flat_timing))

# DRC MARKERS IN THE KIT'S SRAM
# Sign-off's drc at the top reads the partition flat, and with it the kit's
# 256x32 SRAM, whose own GDS has metal1_pin corners off the 5 nm grid. This
# check passes only if every marker of that rule lies on such a corner of a
# placed copy of the SRAM; the fault adds one marker in open logic.
DRC_DIR ?= $(PHYS_BUILD)/signoff/topaz_rx/drc
PYTHON_EXE ?= python3
drc_kit_markers = $(PYTHON_EXE) $(TOPAZ_ROOT)/scripts/drc_kit_markers.py --lyrdb $(DRC_DIR)/back.lyrdb \
	--gds $(DRC_DIR)/checked.gds --rule metal1_pin_Offgrid --cell RM_IHPSG13_1P_256x32_c2_bm_bist --layer 8/2

.PHONY: drc-kit-markers drc-kit-markers-fault
drc-kit-markers:
	$(drc_kit_markers)
drc-kit-markers-fault:
	@if $(drc_kit_markers) --extra-marker 1500.001,1000.0; then \
	  echo "drc_kit_markers.py passed a marker outside the SRAM"; exit 1; \
	else echo "drc_kit_markers.py rejects a marker outside the SRAM"; fi

# IR DROP AND CURRENT DENSITY
# The partition is fed where the top's TopMetal2 straps cross its pins, and
# the top carries the partition's power at its copies
ir_session = $(call phys_session,$(1),$(PHYS_STAGE),ir_current,$(IR_CORNER),IR_ACTIVITY=$(IR_ACTIVITY) IR_SCOPE=$(IR_SCOPE) $(2)) && \
	/usr/bin/python3 $(TOPAZ_ROOT)/scripts/ir_current.py \
	  $(call phys_reports,$(1),$(PHYS_STAGE))/ir_current_$(IR_CORNER) --lef $(TECH_LEF_FILE) $(3)

.PHONY: ir-current-ctx ir-current-rx ir-current ir-current-fault
ir-current-ctx:
	$(call ir_session,topaz_ctx,IR_TOP_DB=$(IR_TOP_DB))
ir-current-rx:
	$(call ir_session,topaz_rx,\
	  CTX_IR_SUMMARY=$(call phys_reports,topaz_ctx,$(CTX_PHYS_STAGE))/ir_current_$(IR_CORNER)/summary.txt,\
	  --partition $(call phys_reports,topaz_ctx,$(CTX_PHYS_STAGE))/ir_current_$(IR_CORNER))
ir-current: ir-current-ctx ir-current-rx

# The partition's grid against a copy of the technology LEF whose Via1 limit
# is cut to a thousandth
IR_FAULT_LEF = $(TOPAZ_BUILD)/faults/via1_limit.lef
ir-current-fault:
	@mkdir -p $(TOPAZ_BUILD)/faults
	@sed '/^LAYER Via1/,/^END Via1/ s/DCCURRENTDENSITY AVERAGE [0-9.]*/DCCURRENTDENSITY AVERAGE 0.0004/' \
	  $(TECH_LEF_FILE) > $(IR_FAULT_LEF)
	@$(call phys_fault,ir_current_fault,^FAIL: topaz_ctx V(DD|SS) Via1 current density,\
	  $(call phys_session,topaz_ctx,$(PHYS_STAGE),ir_current,$(IR_CORNER),IR_TOP_DB=$(IR_TOP_DB) \
	    RUN_LOG_NAME_STEM=ir_current_fault REPORTS_DIR=$(TOPAZ_BUILD)/faults/ir_current) && \
	  /usr/bin/python3 $(TOPAZ_ROOT)/scripts/ir_current.py $(TOPAZ_BUILD)/faults/ir_current/ir_current_$(IR_CORNER) \
	    --lef $(IR_FAULT_LEF))

.PHONY: phys-checks phys-checks-fault
phys-checks: clock-trees gray-buses flat-timing ir-current
phys-checks-fault: clock-trees-fault gray-buses-fault flat-timing-fault ir-current-fault

# ECO
# A round of timing repair on a level's routed database. It starts from
# 6_final.odb with its SPEF, both kept under eco/ with the round's reports. The
# repaired database takes the place of 6_1_fill.odb, and the flow's own final
# report and GDS steps then write 6_final.* again, where the views, the top and
# sign-off read them. A round in which no endpoint is below the margins leaves
# the results as they are. ECO_SPEF_DIR names a sign-off run's parasitics
# folder (CORNER.spef or CORNER_*.spef), read in place of the flow's nominal
# SPEF. The round records the digest of the database it leaves and its key
# (below), and a later call on that same database with the same key does
# nothing, so that make signoff on a built level does not stack rounds.
ECO_CORNERS ?= slow typ fast
# Rounds a level's ECO takes, each from the routed result of the one before
ECO_ROUNDS ?= 1
# The partition's second round finds nothing to do once the hold leftovers are
# judged on the extracted nets (flow/lib/eco.tcl, HOLD LEFTOVERS), and stands
# in case the first round's routing leaves an endpoint below the margin
eco-ctx: ECO_ROUNDS = 2
# The top's third round moves no branch (ECO_SKEW_ROUNDS) and repairs the hold
# misses and capacitance that the second round's routing left: rx-route-14
# ended its second round with func hold at -0.149 ns at two scan inputs
eco-rx: ECO_ROUNDS = 3
ECO_SETUP_MARGIN ?= 0.05
ECO_HOLD_MARGIN ?= 0.05
ECO_DELAY_CELL ?= sg13g2_dlygate4sd3_1
# The buffer that takes the net of a driver over its capacitance limit which
# has no stronger twin (an SRAM output)
ECO_DRIVE_BUFFER ?= sg13g2_buf_4
# Macro outputs held under a limit of their own (master pattern:pF): the
# SRAMs' 64 fF less 5%, since the round's estimate read 64 fF and less where
# sign-off read 64.12 fF on rx-route-14
ECO_MACRO_CAP ?=
eco-rx: ECO_MACRO_CAP = RM_IHPSG13_1P_*:0.0608
# Register clock pins over this slew at slow (ns) get their leaf net split
ECO_CLOCK_SLEW ?= 0.2
# Sign-off holds clock pins to 150 ps at typical, about 0.19 ns at slow on the
# top's leaf nets: deskew's next_symbol pins read 172.7 ps at typical and
# 0.216 ns at slow on rx-eco-9, 0.17 to 0.18 ns on their neighbours
eco-rx: ECO_CLOCK_SLEW = 0.17
# Clock gates over this distance (um) from their loads get a drive buffer
ECO_GATE_REACH ?=
eco-rx: ECO_GATE_REACH = 100
ECO_SPEF_DIR ?=
# Capacitance factors of the corners whose parasitics the flow's nominal SPEF
# stands for (flow/lib/eco.tcl, CORNER CAPACITANCE). The partition's round read
# the nominal SPEF until rx-eco-10: its hold at fast then read +0.018 ns at
# sign-off and -0.003 ns in flat timing (u_derotator.read_sum_q, the top's
# clock driver at the partition pin); with the factors it read -0.007 ns at 9
# endpoints and repaired them to +0.054 ns (13 cells, runs/rx-eco-10.rst).
ECO_CORNER_CAP ?=
eco-ctx eco-rx eco-timing-rx: ECO_CORNER_CAP = $(CORNER_CAP)
# Delay cells that clock a gated branch later where its captures miss setup
# and its launches have room (flow/lib/eco.tcl, BRANCH SKEW), at most
# ECO_SKEW_MAX_CELLS a branch, none where its capture hold at fast would fall
# under ECO_SKEW_HOLD_FLOOR ns
ECO_SKEW_CELLS ?=
eco-rx: ECO_SKEW_CELLS = sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1
ECO_SKEW_MAX_CELLS ?= 4
# The rounds in which branches and leaves may move, every round when empty
ECO_SKEW_ROUNDS ?=
eco-rx: ECO_SKEW_ROUNDS = 1 2
ECO_SKEW_PASSES ?= 2
ECO_SKEW_HOLD_FLOOR ?= -0.1
# How far past its clock's mean arrival at slow a register on a port path may be moved (ns)
ECO_SKEW_PORT_LIMIT ?= 0.35
# Rounds in which each register that misses setup as a capture takes delay
# cells at its own clock pin, the worst ECO_SKEW_LEAF_MAX of them
ECO_SKEW_LEAVES ?=
eco-rx: ECO_SKEW_LEAVES = 2
ECO_SKEW_LEAF_MAX ?= 300
# The latest register of a branch that the skew moves, at slow (ns); the plan
# holds the core tree's insertion over both levels to 5.1 ns
ECO_SKEW_MAX_INSERTION ?=
eco-rx: ECO_SKEW_MAX_INSERTION = 5.05
# Scan chain ends further than ECO_SCAN_END_LIMIT ns from their clock's mean
# arrival at slow are replaced by a register of their segment within
# ECO_SCAN_END_PICK ns of it (flow/lib/scan_ends.tcl); sign-off's port skew
# allows 0.5 ns
ECO_SCAN_END_LIMIT ?=
eco-rx: ECO_SCAN_END_LIMIT = 0.3
ECO_SCAN_END_PICK ?= 0.15
# Ports whose registers do not limit the branch skew: the chains' ends
ECO_SKEW_FREE_PORTS ?= scan_in* scan_out*
# Weak drivers on paths below the setup margin whose nets span more than
# ECO_WEAK_SPAN um get a strong buffer beside them (flow/lib/eco.tcl)
ECO_WEAK_SPAN ?=
ECO_WEAK_BUFFER ?= sg13g2_buf_8
ECO_WEAK_PATHS ?= 10
eco-rx: ECO_WEAK_SPAN = 100
# The top's first routed database had 224 nets over the capacitance limit and
# missed setup at 3,136 endpoints, so its rounds buffer those nets and bound
# the sizing passes
ECO_REPAIR_DESIGN ?=
ECO_SETUP_ITERATIONS ?=
eco-rx eco-timing-rx: ECO_REPAIR_DESIGN = 1
eco-rx eco-timing-rx: ECO_SETUP_ITERATIONS = 100
# The placement's longest segment (flow/topaz_rx/repair_placed.tcl)
ECO_MAX_WIRE_LENGTH ?=
eco-rx eco-timing-rx: ECO_MAX_WIRE_LENGTH = 1500
ECO_REMOVE_CHAINS ?=
eco-rx: ECO_REMOVE_CHAINS = 1
# Every chain ends on a core-tree flip-flop, so no scan output needs the
# shift hold repair against a lane clock
ECO_SHIFT_HOLD_PORTS ?=

# The core reset's buffer tree, from placement in sg13g2_buf_1, missed
# recovery by 1.05 ns on rx-route-2
ECO_RESET_BUFFER ?=
eco-rx: ECO_RESET_BUFFER = sg13g2_buf_4
# Scan stitching joins the scan_in ports to flip-flops after port buffering,
# and the flow's port buffering skips inputs under case analysis
ECO_PORT_BUFFER ?=
eco-rx: ECO_PORT_BUFFER = sg13g2_buf_4
# The functional constraints hold test_mode and scan_en at 0, and their nets
# are buffered only while that case is lifted. rx-route-7 left the scan
# enable's tree with 44 pins over the slew limit (4.68 ns against 2.51).
ECO_FREE_INPUTS ?=
eco-rx: ECO_FREE_INPUTS = test_mode:0 scan_en:0

eco_dir = $(TOPAZ_BUILD)/$(1)/eco
eco_spef_dir = $(if $(ECO_SPEF_DIR),$(abspath $(ECO_SPEF_DIR)))

# eco_session = level, database folder, log name, repair (1) or slack only (0),
# parasitics folder or empty for the flow's SPEF
eco_session = $(call orfs,$(1)) run RUN_SCRIPT=$(TOPAZ_ROOT)/flow/lib/eco.tcl CORNERS="$(ECO_CORNERS)" \
	ECO_DB=$(2)/6_final.odb ECO_SPEF=$(2)/6_final.spef ECO_SPEF_DIR=$(5) \
	ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_DELAY_CELL=$(ECO_DELAY_CELL) ECO_DRIVE_BUFFER=$(ECO_DRIVE_BUFFER) \
	ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW) ECO_GATE_REACH=$(ECO_GATE_REACH) ECO_CORNER_CAP="$(ECO_CORNER_CAP)" \
	ECO_MACRO_CAP="$(ECO_MACRO_CAP)" ECO_SKEW_ROUNDS="$(ECO_SKEW_ROUNDS)" \
	ECO_SKEW_CELLS="$(ECO_SKEW_CELLS)" ECO_SKEW_MAX_CELLS=$(ECO_SKEW_MAX_CELLS) ECO_SKEW_PASSES=$(ECO_SKEW_PASSES) ECO_SKEW_HOLD_FLOOR=$(ECO_SKEW_HOLD_FLOOR) ECO_SKEW_PORT_LIMIT=$(ECO_SKEW_PORT_LIMIT) ECO_SKEW_FREE_PORTS="$(ECO_SKEW_FREE_PORTS)" \
	ECO_SKEW_LEAVES="$(ECO_SKEW_LEAVES)" ECO_SKEW_LEAF_MAX=$(ECO_SKEW_LEAF_MAX) ECO_SKEW_MAX_INSERTION=$(ECO_SKEW_MAX_INSERTION) ECO_ROUND=$${round:-1} \
	ECO_SCAN_END_LIMIT=$(ECO_SCAN_END_LIMIT) ECO_SCAN_END_PICK=$(ECO_SCAN_END_PICK) \
	ECO_WEAK_SPAN=$(ECO_WEAK_SPAN) ECO_WEAK_BUFFER=$(ECO_WEAK_BUFFER) ECO_WEAK_PATHS=$(ECO_WEAK_PATHS) \
	ECO_REPAIR_DESIGN=$(ECO_REPAIR_DESIGN) ECO_SETUP_ITERATIONS=$(ECO_SETUP_ITERATIONS) ECO_MAX_WIRE_LENGTH=$(ECO_MAX_WIRE_LENGTH) \
	ECO_SHIFT_HOLD_PORTS="$(ECO_SHIFT_HOLD_PORTS)" ECO_REMOVE_CHAINS=$(ECO_REMOVE_CHAINS) \
	ECO_RESET_BUFFER=$(ECO_RESET_BUFFER) ECO_PORT_BUFFER=$(ECO_PORT_BUFFER) ECO_FREE_INPUTS="$(ECO_FREE_INPUTS)" \
	ECO_REPAIR=$(4) ECO_OUTPUT=$(or $(6),$(call eco_dir,$(1)))/6_1_fill.odb REPORTS_DIR=$(or $(6),$(call eco_dir,$(1))) \
	RUN_LOG_NAME_STEM=$(3)

# The round's key: its scripts, the level's constraints, its settings and,
# for the top, the partition's timing views that it times the copies on. A
# round already applied to the routed database is repeated from the database
# it started from (kept under eco/) when its key has changed, so that make
# redoes it when its inputs' content changes and not their dates.
eco_key = { cat $(TOPAZ_ROOT)/flow/lib/eco.tcl $(TOPAZ_ROOT)/flow/lib/remove_chains.tcl $(TOPAZ_ROOT)/flow/lib/scan_ends.tcl \
	  $(TOPAZ_ROOT)/flow/lib/reset_tree.tcl $(TOPAZ_ROOT)/flow/lib/weak_drivers.tcl \
	  $(TOPAZ_ROOT)/constraints/$(1).func.sdc $(if $(filter topaz_rx,$(1)),$(filter %.lib,$(CTX_VIEW_FILES))); \
	  echo '$(call eco_session,$(1),ECO,eco,1,$(eco_spef_dir)) rounds $(ECO_ROUNDS)'; } | sha256sum | cut -d ' ' -f 1

# A further round starts from the routed and extracted result of the one
# before, under eco/roundN. Each database a round writes is listed in
# eco/written, so that a call after a round that stopped starts again from
# the routed database and not from that round's result.
eco_further = for round in $$(seq 2 $(ECO_ROUNDS)); do \
	  dir=$$eco/round$$round; rm -rf $$dir && mkdir -p $$dir && \
	  cp $$results/6_final.odb $$results/6_final.spef $$results/6_final.sdc $$dir/ && \
	  $(call eco_session,$(1),$$dir,eco_round$$round,1,,$$dir) || exit 1; \
	  if [ -f $$dir/6_1_fill.odb ]; then \
	    cp $$dir/6_1_fill.odb $$results/6_1_fill.odb && cp $$dir/6_final.sdc $$results/6_1_fill.sdc && \
	    $(call orfs,$(1)) do-6_report do-gds && \
	    sha256sum < $$results/6_final.odb | cut -d ' ' -f 1 >> $$eco/written && \
	    $(call eco_session,$(1),$$results,eco_result$$round,0,,$$dir) || exit 1; \
	  fi; \
	done

eco_round = results=$(TOPAZ_BUILD)/$(1)/results; eco=$(call eco_dir,$(1)); key=$$($(call eco_key,$(1))); \
	rm -rf $$eco.start && mkdir -p $$eco.start && \
	if [ -f $$eco/applied.sha256 ] && sha256sum --status -c $$eco/applied.sha256; then \
	  if [ "$$(cat $$eco/key 2>/dev/null)" = "$$key" ]; then \
	    echo "$(1): the ECO round was already applied to this routed database"; rm -rf $$eco.start; exit 0; \
	  fi; \
	  echo "$(1): the ECO round changed since it was applied; it starts again from the routed database it started from"; \
	  mv $$eco/6_final.odb $$eco/6_final.spef $$eco/6_final.sdc $$eco.start/ || exit 1; \
	elif [ -f $$eco/written ] && grep -qx "$$(sha256sum < $$results/6_final.odb | cut -d ' ' -f 1)" $$eco/written; then \
	  echo "$(1): a round that did not finish left its database; it starts again from the routed database it started from"; \
	  mv $$eco/6_final.odb $$eco/6_final.spef $$eco/6_final.sdc $$eco.start/ || exit 1; \
	else \
	  cp $$results/6_final.odb $$results/6_final.spef $$results/6_final.sdc $$eco.start/ || exit 1; \
	fi; \
	rm -rf $$eco && mv $$eco.start $$eco && \
	$(call eco_session,$(1),$$eco,eco,1,$(eco_spef_dir)) && \
	if [ -f $$eco/6_1_fill.odb ]; then \
	  cp $$eco/6_1_fill.odb $$results/6_1_fill.odb && cp $$eco/6_final.sdc $$results/6_1_fill.sdc && \
	  $(call orfs,$(1)) do-6_report do-gds && \
	  sha256sum < $$results/6_final.odb | cut -d ' ' -f 1 >> $$eco/written && \
	  $(call eco_session,$(1),$$results,eco_result,0); \
	else \
	  cp $$eco/6_final.odb $$eco/6_final.spef $$eco/6_final.sdc $$results/; \
	fi && \
	$(eco_further) && \
	sha256sum $$results/6_final.odb > $$eco/applied.sha256 && echo $$key > $$eco/key

# SKEW TRIM
# After the top's ECO rounds, an ECO skew cell right ahead of a core register
# within TRIM_WINDOW ns of the latest late arrival at slow comes out when every
# register it clocks keeps its setup margin as capture and its hold margin as
# launch without it, and lies on no port path (flow/lib/skew_trim.tcl). On
# rx-route-16 the latest register by its mean arrival, u_replica_sub's
# g_accumulate[1].g_part[0].term[31], set the core skew over both levels at
# slow behind two such cells with 0.31 ns of capture slack. The stage keeps the
# database it started from under trim/ and is keyed like an ECO round; the
# rounds' record follows the trimmed database, so that eco-rx takes it as done.
TRIM_WINDOW ?= 0.1
TRIM_MAX_CELLS ?= 8
trim_session = $(call orfs,$(1)) run RUN_SCRIPT=$(TOPAZ_ROOT)/flow/lib/skew_trim.tcl CORNERS="$(ECO_CORNERS)" \
	TRIM_DB=$(2)/6_final.odb TRIM_SPEF=$(2)/6_final.spef TRIM_CORNER_CAP="$(CORNER_CAP)" TRIM_WINDOW=$(TRIM_WINDOW) \
	TRIM_MAX_CELLS=$(TRIM_MAX_CELLS) TRIM_SETUP_MARGIN=$(ECO_SETUP_MARGIN) TRIM_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	TRIM_OUTPUT=$(2)/6_1_fill.odb REPORTS_DIR=$(2) RUN_LOG_NAME_STEM=skew_trim
trim_key = { cat $(TOPAZ_ROOT)/flow/lib/skew_trim.tcl; \
	  echo 'window $(TRIM_WINDOW) cells $(TRIM_MAX_CELLS) margins $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(CORNER_CAP) $(ECO_CORNERS)'; } \
	  | sha256sum | cut -d ' ' -f 1

.PHONY: eco-trim-rx
eco-trim-rx:
	results=$(TOPAZ_BUILD)/topaz_rx/results; trim=$(TOPAZ_BUILD)/topaz_rx/trim; key=$$($(trim_key)); \
	rm -rf $$trim.start && mkdir -p $$trim.start && \
	if [ -f $$trim/applied.sha256 ] && sha256sum --status -c $$trim/applied.sha256; then \
	  if [ "$$(cat $$trim/key 2>/dev/null)" = "$$key" ]; then \
	    echo "topaz_rx: the skew trim was already applied to this routed database"; rm -rf $$trim.start; exit 0; \
	  fi; \
	  echo "topaz_rx: the skew trim changed since it was applied; it starts again from the database it started from"; \
	  mv $$trim/6_final.odb $$trim/6_final.spef $$trim/6_final.sdc $$trim.start/ || exit 1; \
	else \
	  cp $$results/6_final.odb $$results/6_final.spef $$results/6_final.sdc $$trim.start/ || exit 1; \
	fi; \
	rm -rf $$trim && mv $$trim.start $$trim && \
	$(call trim_session,topaz_rx,$$trim) && \
	if [ -f $$trim/6_1_fill.odb ]; then \
	  cp $$trim/6_1_fill.odb $$results/6_1_fill.odb && cp $$trim/6_final.sdc $$results/6_1_fill.sdc && \
	  $(call orfs,topaz_rx) do-6_report do-gds; \
	else \
	  cp $$trim/6_final.odb $$trim/6_final.spef $$trim/6_final.sdc $$results/; \
	fi && \
	sha256sum $$results/6_final.odb > $$trim/applied.sha256 && echo $$key > $$trim/key && \
	sha256sum $$results/6_final.odb > $(call eco_dir,topaz_rx)/applied.sha256

.PHONY: eco-ctx eco-rx eco-timing-ctx eco-timing-rx
eco-ctx:
	$(call eco_round,topaz_ctx)
eco-rx:
	$(call eco_round,topaz_rx)

# Slack of the final database against the margins, with nothing repaired
eco-timing-ctx:
	$(call eco_session,topaz_ctx,$(TOPAZ_BUILD)/topaz_ctx/results,eco_timing,0,$(eco_spef_dir))
eco-timing-rx:
	$(call eco_session,topaz_rx,$(TOPAZ_BUILD)/topaz_rx/results,eco_timing,0,$(eco_spef_dir))
