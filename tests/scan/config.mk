scan_test_home := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
repository := $(abspath $(scan_test_home)/../..)

export DESIGN_NAME = scan_test
export PLATFORM = asap7

export SYNTH_NETLIST_FILES = $(SCAN_TEST_NETLIST)
export SDC_FILE = $(scan_test_home)/scan_test.sdc

export CORE_UTILIZATION = 40
export CORE_ASPECT_RATIO = 1
export CORE_MARGIN = 2
export PLACE_DENSITY = 0.65

export POST_FLOORPLAN_TCL = $(repository)/flow/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(repository)/flow/scan_stitch.tcl
export SCAN_FH_PORTS = 17 18 19
