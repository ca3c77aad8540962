# Layout settings of gallego_ssw

export FLOW_CONFIG_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_CONFIG_DIR)/..)
include $(FLOW_CONFIG_DIR)/design.mk

export DESIGN_NAME = $(TOP)
export PLATFORM = ihp-sg13g2
export NUM_CORES = $(THREADS)

# Netlist and constraints
# The Makefile names the grade's build folder and functional constraints
export SYNTH_NETLIST_FILES = $(LAYOUT_BUILD_DIR)/synth/$(TOP).v
export SDC_FILE = $(FLOW_FUNC_SDC)
export FLOW_SDC = $(SDC_FILE)

# Corners and macro views
export CORNERS = slow fast
export SLOW_LIB_FILES = $(SLOW_CELL_LIB) $(SLOW_MACRO_LIBS)
export FAST_LIB_FILES = $(FAST_CELL_LIB) $(FAST_MACRO_LIBS)
export LIB_FILES = $(SLOW_LIB_FILES)
export ADDITIONAL_LEFS = $(MACRO_LEF_FILES)
export ADDITIONAL_GDS = $(MACRO_GDS_FILES)
export LOAD_ADDITIONAL_FILES = 0

# Floorplan. The core is fitted at the RTL freeze of release 4.0 to its gated
# netlist (scripts/fit_outline.py: 52.69% utilization, 1.4:1, whole sites and
# rows) and is fixed from then on, so that a new netlist never moves the
# outline. The margins are release 1.1's. The burst buffers keep 10 um apart,
# because release 3.1 placed no cell and routed no wire in their 40 um gap.
export FLOORPLAN_UTILIZATION = 53
export FLOORPLAN_ASPECT = 1.4
export FLOORPLAN_CORE_SIZE = 1847.04 1319.22
export FLOORPLAN_MARGIN = 20.16 22.68
export BURST_RAM_GAP = 10
export STACK_GAP = 5
# Rows keep 2.5 um off every SRAM edge. NW.b1 asks 1.8 um of PWell between the
# SRAMs' NWell and the cells', which reach 0.225 and 0.39 um past their edges.
export MACRO_ROWS_HALO_X = 2.5
export MACRO_ROWS_HALO_Y = 2.5
# Metal1 keep-out round every SRAM (floorplan.tcl)
export MACRO_METAL1_HALO = 0.5
export PRE_FLOORPLAN_TCL = $(FLOW_CONFIG_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_CONFIG_DIR)/pins.tcl
export TAPCELL_TCL = $(FLOW_CONFIG_DIR)/tapcell.tcl
export MAKE_TRACKS = $(FLOW_CONFIG_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_CONFIG_DIR)/fastroute.tcl
export PRE_PDN_TCL = $(FLOW_CONFIG_DIR)/scan_replace.tcl
export PDN_TCL = $(FLOW_CONFIG_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_CONFIG_DIR)/check_grid.tcl

# Placement
export PLACE_DENSITY = 0.65
# Sign-off reads 12% more wire capacitance at the slow corner than the flow's
# nominal extraction, and routing adds more than the placement estimate: two
# SRAM write-data nets of route_06 reached 314 fF against the 300 fF limit.
export CAP_MARGIN = 20
export PRE_RESIZE_TCL = $(FLOW_CONFIG_DIR)/pre_resize.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_CONFIG_DIR)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_CONFIG_DIR)/pre_detail_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_CONFIG_DIR)/check_place.tcl
export SCAN_CHAINS = clk_smp:0,1,2,3 clk_core:4,5,6 clk_ring:7

# Clock tree, reset trees and repair after them
export PRE_CTS_TCL = $(FLOW_CONFIG_DIR)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_CONFIG_DIR)/post_cts.tcl
export REPAIR_SDC = $(FLOW_CONFIG_DIR)/repair.sdc
export CTS_CLUSTER_SIZE = 8
export HOLD_SLACK_MARGIN = 0.1

# Routing
export MIN_ROUTING_LAYER = Metal1
export MAX_ROUTING_LAYER = Metal5
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_CONFIG_DIR)/pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_CONFIG_DIR)/post_grt.tcl
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Fill without decaps, which break rule M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
