TOPAZ_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOPAZ_BUILD ?= $(TOPAZ_ROOT)/build
RTL_ROOT ?= $(TOPAZ_ROOT)
export TOPAZ_ROOT TOPAZ_BUILD

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = topaz_rx
export DESIGN_NICKNAME = topaz_rx

SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_256x48_c2_bm_bist
PARTITION_VIEWS = $(TOPAZ_BUILD)/topaz_ctx/views

# SOURCES
ifeq ($(wildcard $(RTL_ROOT)/rtl/files_rx.f),)
  $(error $(RTL_ROOT)/rtl/files_rx.f is missing)
endif
# The partition is read from its Liberty view, so the file that defines
# topaz_ctx is left out; slang would otherwise hand its parameters to the cell.
RX_FILES = $(addprefix $(RTL_ROOT)/,$(shell grep -v '^\s*\(#\|$$\)' $(RTL_ROOT)/rtl/files_rx.f))
PARTITION_FILE = $(shell grep -l -E '^\s*module\s+topaz_ctx\b' $(RX_FILES))
export VERILOG_FILES = $(filter-out $(PARTITION_FILE),$(RX_FILES))
export SDC_FILE = $(TOPAZ_ROOT)/constraints/topaz_rx.func.sdc
export SYNTH_HDL_FRONTEND = slang

# CORNERS AND MACROS
export CORNERS = slow fast
# The partition's clock table at slow, written with its views
export CTX_CLOCK_TABLE = $(TOPAZ_BUILD)/topaz_ctx/reports/phys_6_final/clock_trees_slow.tsv
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef) $(PARTITION_VIEWS)/topaz_ctx.lef
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds) \
	$(TOPAZ_BUILD)/topaz_ctx/results/6_final.gds
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib) \
	$(PARTITION_VIEWS)/topaz_ctx_slow.lib
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib) \
	$(PARTITION_VIEWS)/topaz_ctx_fast.lib
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib) \
	$(PARTITION_VIEWS)/topaz_ctx_typ.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# Synthesis maps against the slow corner, where setup is signed off. The
# partition's SRAM model is read too, since its wrapper is in the file list.
export LIB_FILES = $(SLOW_LIB_FILES) $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# SYNTHESIS
export ABC_CLOCK_PERIOD_IN_PS = 7518
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export SYNTH_HIERARCHICAL = 0

# FLOORPLAN
# Four partitions of 874.56 x 1391.04 um with 30.24 um channels stand along the
# north edge from the core's west end. At the locked die area of 7.74 mm2 a
# 1.8:1 die is 2071.44 um tall. The north edge has no pins and keeps a margin
# of one row; the others keep about two. That leaves a band of 669.06 um (177
# rows) below the partition row and a column of 129.12 um east of it.
export DIE_AREA = 0 0 3733.44 2071.44
export CORE_AREA = 7.68 7.56 3725.76 2067.66
export MAKE_TRACKS = $(TOPAZ_ROOT)/flow/lib/tracks.tcl
export FASTROUTE_TCL = $(TOPAZ_ROOT)/flow/topaz_rx/route_layers.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export FOOTPRINT_TCL = $(TOPAZ_ROOT)/flow/topaz_rx/pins.tcl
export LOAD_ADDITIONAL_FILES = 0
# Partitions and SRAMs are placed by floorplan.tcl with their own keep-outs;
# the macro placer only sees them fixed
export MACRO_PLACEMENT_TCL = $(TOPAZ_ROOT)/flow/topaz_rx/floorplan.tcl
export MACRO_PLACE_HALO = 0 0
export TAPCELL_TCL = $(TOPAZ_ROOT)/flow/topaz_rx/tapcell.tcl
# Root clock gates are fixed once the rows are final
export POST_TAPCELL_TCL = $(TOPAZ_ROOT)/flow/topaz_rx/clock.tcl
# Flip-flops become scan flip-flops ahead of the grid, since the swap fails
# once the grid is built
export POST_FLOORPLAN_TCL = $(TOPAZ_ROOT)/flow/lib/scan_swap.tcl
export PDN_TCL = $(TOPAZ_ROOT)/flow/topaz_rx/pdn.tcl

# PLACEMENT
# Chains are stitched by location once the cells are placed
export POST_GLOBAL_PLACE_TCL = $(TOPAZ_ROOT)/flow/lib/scan_global_place.tcl
export POST_RESIZE_TCL = $(TOPAZ_ROOT)/flow/topaz_rx/repair_placed.tcl
# Thousands of endpoints miss by several ns on logic depth alone; repair works
# on the worst 5% so that it ends
export TNS_END_PERCENT = 5
export POST_DETAIL_PLACE_TCL = $(TOPAZ_ROOT)/flow/lib/connect_supplies.tcl
export PLACE_DENSITY = 0.60
# Timing-driven global placement spread single multipliers of the subtractor
# over 1.3 mm of the band (rx-place-6), where wirelength-driven placement of
# the same netlist keeps them within 30 um; it also spent 35 minutes buffering
# scan_en and the core reset. Timing is repaired after placement instead.
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1

# CLOCK TREE
export PRE_CTS_TCL = $(TOPAZ_ROOT)/flow/topaz_rx/pre_cts.tcl
# The kit's fanout limit of 8 binds the tree too
export CTS_CLUSTER_SIZE = 8
# A buffer every 100 um strung up to 30 sg13g2_buf_16 between the port and a
# register of replica_sub, since each gated branch crosses the band from its
# gate's row to its tree's root and back (rx-place-12 tree). At 200 um the core
# insertion over both levels went from 5.71 to 4.91 ns at slow.
export CTS_BUF_DISTANCE = 200
# Hold is repaired with a small margin here and mended against sign-off's
# parasitics in the ECO round. With 0.20 the tree step of rx-grt-10 inserted
# 8,783 hold buffers at 11,725 endpoints, most on scan data pins, which filled
# the band's west end to 98% of its rows, and detailed routing stalled there
# at 2,570 violations; with 0.05 the same placement took 1,777.
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.10
# Timing is repaired by the hook, after the constraints are read against the
# built tree
export SKIP_CTS_REPAIR_TIMING = 1
export TOPAZ_SDC = $(SDC_FILE)
export POST_CTS_TCL = $(TOPAZ_ROOT)/flow/lib/post_cts.tcl
# Global route repairs nothing here, so the tree step buffers the nets that
# break slew and capacitance limits. Sign-off extracts with 1.12 times the
# nominal capacitance; rx-route-1 had 524 slew and 224 capacitance misses.
export POST_CTS_REPAIR_DESIGN = 1
export POST_CTS_REMOVE_CHAINS = 1
# The core reset's tree of sg13g2_buf_1 from placement missed recovery by
# 1.05 ns on rx-route-2; with sg13g2_buf_8 the placed slack on rx-route-3's
# tree went from +0.62 to +3.43 ns (flow/lib/reset_tree.tcl); sg13g2_buf_4
# takes a third of the added area of 1,855 buffers
export POST_CTS_RESET_BUFFER = sg13g2_buf_4
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
# The subtractor's long paths miss by about 5.5 ns, which repair cannot mend:
# after the tree it ran 1,280 iterations with the worst slack at -5.525 ns.
# Setup repair stops after 200 iterations, and global route repairs nothing,
# so that hold stays as the tree's repair left it.
export SETUP_REPAIR_ITERATIONS = 200
export SKIP_INCREMENTAL_REPAIR = 1

# ROUTING AND FILL
export PRE_GLOBAL_ROUTE_TCL = $(TOPAZ_ROOT)/flow/topaz_rx/pre_global_route.tcl
# Antenna repair after global route runs in the hook, where it may leave
# overflow to the detailed router
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(TOPAZ_ROOT)/flow/topaz_rx/post_global_route.tcl
# With the stock 30 rounds of rip-up the router spent over 25 minutes on the
# last few overflowing global cells of the band
export GLOBAL_ROUTE_ARGS = -congestion_iterations 15 -congestion_report_iter_step 5 -allow_congestion -verbose
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
