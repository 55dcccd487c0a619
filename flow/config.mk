export DESIGN_NAME = bwe
export DESIGN_NICKNAME = bwe
export PLATFORM = asap7
export BWE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export BWE_ROOT := $(abspath $(BWE_FLOW)/..)
export NUM_CORES = 8

# netlist and constraints
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE ?= $(BWE_ROOT)/constraints/bwe_func.sdc
export ASAP7_USE_VT ?= LVT RVT SLVT

# corners: synthesis and single-corner steps at SS, repair at SS and FF
export CORNER = WC
export CORNERS = slow fast
export BWE_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                        $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(BWE_MACRO_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BWE_MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BWE_MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*
export LAYER_PARASITICS_FILE = $(BWE_FLOW)/layer_rc.tcl

# floorplan
export BWE_UTILIZATION = 54
export BWE_ASPECT = 1.6667
export BWE_FROZEN_DIE = 222.912 138.240
export BWE_CORE_MARGIN = 2.16
export PRE_FLOORPLAN_TCL = $(BWE_FLOW)/outline.tcl
export FOOTPRINT_TCL = $(BWE_FLOW)/pins.tcl
export BWE_PIN_ORDER = $(BWE_FLOW)/pin_order.txt
export POST_FLOORPLAN_TCL = $(BWE_FLOW)/floorplan.tcl
# The floorplan step's own repair runs on wire-load models before any
# placement, and traded most LVT cells of synthesis, flops among them, for
# RVT. Instead it only takes out the few buffers of synthesis.
export REMOVE_ABC_BUFFERS = 1
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# macros
export MACRO_PLACEMENT_TCL = $(BWE_FLOW)/macros.tcl
export BWE_BANK_CHANNEL = 16.2
export BWE_BUFFER_RISE = 4.32
export BWE_GRID_CHANNEL = 17.28
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# taps and power grid
export TAPCELL_TCL = $(BWE_FLOW)/tapcell.tcl
export BWE_TAP_DISTANCE = 25
export PDN_TCL = $(BWE_FLOW)/pdn.tcl

# placement
export PRE_GLOBAL_PLACE_TCL = $(BWE_FLOW)/global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(BWE_FLOW)/global_place_done.tcl
export SCAN_FH_PORTS = 17 18 19
export SCAN_CHAIN_REPORT = $(WORK_HOME)/scan_chains.txt
export BWE_SCAN_FREE = 1
export BWE_CORNER_CLEARANCE = 30
export PLACE_DENSITY = 0.60
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export TNS_END_PERCENT = 100
export PRE_DETAIL_PLACE_TCL = $(BWE_FLOW)/detail_place.tcl
export POST_DETAIL_PLACE_TCL = $(BWE_FLOW)/detail_place_done.tcl

# clock tree: the constraints are read again behind the tree, so that port
# delays follow it, with the shift mode beside them, and timing is repaired
# then (cts_done.tcl, modes.tcl)
export PRE_CTS_TCL = $(BWE_FLOW)/cts.tcl
export POST_CTS_TCL = $(BWE_FLOW)/cts_done.tcl
export BWE_SDC = $(SDC_FILE)
export BWE_SHIFT_SDC = $(BWE_ROOT)/constraints/bwe_shift.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 30
export HOLD_SLACK_MARGIN = 5
export BWE_IDEAL_HOLD = 1

# global route: repair runs in the hook (global_route_done.tcl)
export PRE_GLOBAL_ROUTE_TCL = $(BWE_FLOW)/global_route.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(BWE_FLOW)/global_route_done.tcl

# detailed route
export PRE_DETAIL_ROUTE_TCL = $(BWE_FLOW)/detail_route.tcl
