# Cluster top, asap7, with the engines as hard macros

export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export CLUSTER_FLOW := $(PROJECT_DIR)/flow/jps_cluster

export DESIGN_NAME     = jps_cluster
export DESIGN_NICKNAME = jps_cluster
export PLATFORM        = asap7

# Design
# Only the engine's port list is read (written by engine_ports.py into the
# work folder). It stays a black box in synthesis and is linked by its
# abstract and timing views afterwards.
CLUSTER_RTL ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/lib/*.sv)) \
               $(sort $(wildcard $(PROJECT_DIR)/rtl/top/*.sv)) \
               $(WORK_HOME)/jps_engine_ports.sv
export VERILOG_FILES    = $(CLUSTER_RTL)
export SYNTH_BLACKBOXES = jps_engine
export SDC_FILE         = $(PROJECT_DIR)/constraints/jps_cluster.sdc

# Engine views
export ENGINE_VIEWS ?= $(PROJECT_DIR)/build/jps_engine/views
ENGINE_LEF      ?= $(ENGINE_VIEWS)/jps_engine.lef
ENGINE_SLOW_LIB ?= $(ENGINE_VIEWS)/jps_engine_SS.lib
ENGINE_FAST_LIB ?= $(ENGINE_VIEWS)/jps_engine_FF.lib
export ADDITIONAL_LEFS = $(ENGINE_LEF)

# The engine's layout is merged into the top's GDS. Its SRAMs are empty cells
# there, as in the engine's own GDS.
ENGINE_GDS ?= $(PROJECT_DIR)/build/jps_engine/results/asap7/jps_engine/eco/6_final.gds
export ADDITIONAL_GDS  = $(ENGINE_GDS)
export GDS_ALLOW_EMPTY = fake.*

# Corners
# Synthesis maps against the slow corner. Later stages time slow and fast
# with the engine's view of each.
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ENGINE_SLOW_LIB)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ENGINE_FAST_LIB)
export ASAP7_USE_VT    = LVT RVT SLVT

# Synthesis
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_CANONICALIZE_TCL = $(CLUSTER_FLOW)/synth_keep.tcl
export SYNTH_ARGS             = -noabc
export ADDER_MAP_FILE        :=
export ABC_CLOCK_PERIOD_IN_PS = 1250

# Floorplan
# The die is sized from the engine outline and the engine count found in the
# netlist, and the engines, pins and keep-outs are placed by query.
export PRE_FLOORPLAN_TCL   = $(CLUSTER_FLOW)/outline.tcl
export FOOTPRINT_TCL       = $(CLUSTER_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(CLUSTER_FLOW)/engines.tcl
export PDN_TCL             = $(CLUSTER_FLOW)/pdn.tcl
export POST_PDN_TCL        = $(CLUSTER_FLOW)/bumps.tcl

# Scan
# Flip-flops are swapped for scan flip-flops after the floorplan and stitched
# by location after global placement (four chains of the top's own, and the
# engines' chains into their chain-end flip-flops).
export POST_FLOORPLAN_TCL    = $(PROJECT_DIR)/flow/scripts/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(CLUSTER_FLOW)/scan_stitch.tcl
export PRE_RESIZE_TCL        = $(PROJECT_DIR)/flow/scripts/scan_enable_tree.tcl

export CLUSTER_STRIP_HEIGHT = 30.24
export CLUSTER_SPINE_WIDTH  = 11.664
export CLUSTER_ROW_GAP      = 2.16
export CLUSTER_TIE_STRIP    = 2.16

# Rows stop 0.54 um from an engine's side. The halo above and below is half
# the row gap, so that the gaps lose their rows entirely.
export MACRO_PLACE_HALO  = 0.54 1.08
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 1.08

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# The clock range also carries the spine and strip result runs of the bus
# plan (bus_layers.tcl), so it is set here rather than left to the platform.
export MIN_CLK_ROUTING_LAYER = M4

# Bumps
# Each rail's bumps are at most 40 um apart in both directions, and the two
# rails' arrays are offset by half a pitch.
export CLUSTER_BUMP_PITCH = 40
export CLUSTER_BUMP_PAD   = 16

# Placement
# Repair keeps a fifth of the slew and capacitance limits in hand, because
# the broadcast and result nets to row 0 come out slower once extracted.
export PLACE_DENSITY     = 0.50
export SLEW_MARGIN       = 20
export CAP_MARGIN        = 20
export GPL_TIMING_DRIVEN = 1
export POST_DETAIL_PLACE_TCL = $(CLUSTER_FLOW)/place_report.tcl

# Clock tree
# The engines' branch is built by clock_trunk.tcl, so the tree builder works
# only on the top's register branches and on the ring clock.
export CLUSTER_CLOCK_BUFFER   = BUFx12f_ASAP7_75t_L
export CLUSTER_CLOCK_BRANCH_SIZES = BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export PRE_CTS_TCL            = $(CLUSTER_FLOW)/clock_trunk.tcl
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -clk_nets {clk_strip_out ring_clk}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(CLUSTER_FLOW)/clock_report.tcl
export CLUSTER_SDC            = $(SDC_FILE)
export HOLD_SLACK_MARGIN      = 10

# Routing
# The engines' clock trunk keeps its non-default rule on every net that
# repair adds to it (clock_ndr.tcl), and the spine and strip result runs are
# globally routed on M4 to M7 (bus_layers.tcl, bus_layers_release.tcl).
export PRE_GLOBAL_ROUTE_TCL  = $(CLUSTER_FLOW)/route_rules.tcl
export POST_GLOBAL_ROUTE_TCL = $(CLUSTER_FLOW)/bus_layers_release.tcl
# The abutment jumpers are drawn as fixed M5 wires ahead of detailed
# routing. Drawn before global routing, they stopped its antenna repair
# (ANT-0008).
export PRE_DETAIL_ROUTE_TCL = $(CLUSTER_FLOW)/jumpers.tcl

# Final report
export PRE_FINAL_REPORT_TCL = $(CLUSTER_FLOW)/layer_rc.tcl
