# Engine partition, asap7

export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME     = jps_engine
export DESIGN_NICKNAME = jps_engine
export PLATFORM        = asap7

# Design
ENGINE_RTL ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/engine/*.sv)) $(sort $(wildcard $(PROJECT_DIR)/rtl/lib/*.sv))
export VERILOG_FILES = $(ENGINE_RTL)
export SDC_FILE      = $(PROJECT_DIR)/constraints/jps_engine.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Corners
# Synthesis maps against the slow corner. Later stages time slow and fast,
# and the macros' typical-only views are read into both.
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export ASAP7_USE_VT    = LVT RVT SLVT

# Synthesis
export SYNTH_HDL_FRONTEND    = slang
export SYNTH_ARGS            = -noabc
export ADDER_MAP_FILE        :=
export ABC_CLOCK_PERIOD_IN_PS = 1250

# Floorplan
# The outline comes from the first synthesis (make engine-outline). Without
# it the floorplan stops for want of DIE_AREA.
ENGINE_OUTLINE ?= $(PROJECT_DIR)/flow/jps_engine/outline.mk
-include $(ENGINE_OUTLINE)

export FOOTPRINT_TCL       = $(PROJECT_DIR)/flow/scripts/engine_pins.tcl
export POST_FLOORPLAN_TCL  = $(PROJECT_DIR)/flow/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/scripts/engine_macros.tcl
export TAPCELL_TCL         = $(PROJECT_DIR)/flow/scripts/tapcell.tcl
export PDN_TCL             = $(PROJECT_DIR)/flow/scripts/engine_pdn.tcl

# Rows stop this far from every macro side, which keeps a halo for pin
# access and hold buffers clear of the macro edge.
export MACRO_ROWS_HALO_X  = 1.08
export MACRO_ROWS_HALO_Y  = 0.54
export ROW_MIN_WIDTH      = 14
export TAP_DISTANCE       = 25

# Channel between an outer macro's pin edge and the inner macro in front of it
export ENGINE_PIN_CHANNEL = 4.32

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY      = 0.60
export GPL_TIMING_DRIVEN  = 1
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/engine_gpl_post.tcl
export PRE_RESIZE_TCL     = $(PROJECT_DIR)/flow/scripts/scan_enable_tree.tcl
export SCAN_CHAINS        = 4

# Clock tree
# The SRAM clock pins leave the clock net before the tree is built and join
# the register tree's nearest leaf after it. Timing repair waits until the
# constraints are read again against the built tree (port budgets count from
# the mean clock arrival). SDC_FILE is unset by then, so the path goes under
# a name of its own.
export ENGINE_SDC             = $(SDC_FILE)
export PRE_CTS_TCL            = $(PROJECT_DIR)/flow/scripts/engine_cts_pre.tcl
export POST_CTS_TCL           = $(PROJECT_DIR)/flow/scripts/engine_cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
# Hold repair leaves 10 ps: flat timing reads hold inside a block a few ps
# worse than the block alone.
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 5

# Routing: signals and clock on M2 to M6 (M7 and above belong to the top),
# antenna repair after global routing
export MIN_CLK_ROUTING_LAYER = M4
export SKIP_REPORT_METRICS   = 1
