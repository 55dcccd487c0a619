# 1.0 GHz grade, revision 04: the 1.1 GHz grade's settings at the 1.0 GHz clock
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
export BWE_BASE_CONFIG = $(BWE_FLOW)/config.mk

export SCAN_CHAIN_REPORT = $(WORK_HOME)/scan_chains_r04.txt

# floorplan
# The outline stays the frozen one. Without the full adder cell the netlist
# fills more of it than revision 01's did.
export BWE_UTILIZATION = 57

# clock tree and repair
export BWE_SCAN_EN_SHIFT_SETUP = 1
