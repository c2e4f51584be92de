TOPAZ_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOPAZ_BUILD ?= $(TOPAZ_ROOT)/build
RTL_ROOT ?= $(TOPAZ_ROOT)
export TOPAZ_ROOT TOPAZ_BUILD

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = topaz_ctx
export DESIGN_NICKNAME = topaz_ctx

SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_256x32_c2_bm_bist

# SOURCES
ifeq ($(wildcard $(RTL_ROOT)/rtl/files_ctx.f),)
  $(error $(RTL_ROOT)/rtl/files_ctx.f is missing)
endif
export VERILOG_FILES = $(addprefix $(RTL_ROOT)/,$(shell grep -v '^\s*\(#\|$$\)' $(RTL_ROOT)/rtl/files_ctx.f))
export SDC_FILE = $(TOPAZ_ROOT)/constraints/topaz_ctx.func.sdc
export SYNTH_HDL_FRONTEND = slang

# CORNERS AND MACROS
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# Synthesis maps against the slow corner, where setup is signed off
export LIB_FILES = $(SLOW_LIB_FILES)

# SYNTHESIS
export ABC_CLOCK_PERIOD_IN_PS = 7518
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export SYNTH_HIERARCHICAL = 0

# FLOORPLAN
# The rows hold the placed cell area with scan flip-flops (555,000 um2 at
# placement) at 53%, 1.047 mm2, and the SRAMs with their 10 um keep-outs take
# 120,500 um2 more. The core of 1.168 mm2 is cut at 1.6:1 to 854.40 x 1368.36 um
# (1780 sites by 362 rows); the margins hold the pins and the edge of the grid.
export DIE_AREA = 0 0 874.56 1391.04
export CORE_AREA = 10.08 11.34 864.48 1379.70
export MAKE_TRACKS = $(TOPAZ_ROOT)/flow/lib/tracks.tcl
export FASTROUTE_TCL = $(TOPAZ_ROOT)/flow/topaz_ctx/route_layers.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FOOTPRINT_TCL = $(TOPAZ_ROOT)/flow/topaz_ctx/pins.tcl
export LOAD_ADDITIONAL_FILES = 0
export MACRO_PLACEMENT_TCL = $(TOPAZ_ROOT)/flow/topaz_ctx/floorplan.tcl
# The SRAMs are placed by floorplan.tcl with their own keep-outs; the macro
# placer only sees them fixed
export MACRO_PLACE_HALO = 0 0
export PDN_TCL = $(TOPAZ_ROOT)/flow/topaz_ctx/pdn.tcl
export TAPCELL_TCL = $(TOPAZ_ROOT)/flow/topaz_ctx/tapcell.tcl
# The root clock gate is fixed once the rows are final
export POST_TAPCELL_TCL = $(TOPAZ_ROOT)/flow/topaz_ctx/clock.tcl
# Flip-flops become scan flip-flops ahead of the grid, since the swap fails
# once the grid is built
export POST_FLOORPLAN_TCL = $(TOPAZ_ROOT)/flow/lib/scan_swap.tcl

# PLACEMENT
# Chains are stitched by location once the cells are placed
export POST_GLOBAL_PLACE_TCL = $(TOPAZ_ROOT)/flow/lib/scan_global_place.tcl
export POST_RESIZE_TCL = $(TOPAZ_ROOT)/flow/lib/repair_placed.tcl
export POST_DETAIL_PLACE_TCL = $(TOPAZ_ROOT)/flow/lib/connect_supplies.tcl
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# CLOCK TREE
# The kit's fanout limit of 8 binds the tree too
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
# Sign-off extracts with 1.12 and 0.88 times the nominal capacitance, and the
# gated and free branches of the tree shift apart by corner; the first routed
# partition missed hold by 0.13 ns and setup by 0.10 ns against a 0.05 margin
export HOLD_SLACK_MARGIN = 0.20
export SETUP_SLACK_MARGIN = 0.10
# Timing is repaired by the hook, after the constraints are read against the
# built tree
export SKIP_CTS_REPAIR_TIMING = 1
export TOPAZ_SDC = $(SDC_FILE)
export POST_CTS_TCL = $(TOPAZ_ROOT)/flow/lib/post_cts.tcl

# ROUTING AND FILL
# A diode goes on every input net ahead of global routing, beside its pin
export PRE_GLOBAL_ROUTE_TCL = $(TOPAZ_ROOT)/flow/lib/input_diodes.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
