# 1.1 GHz grade: the 1.0 GHz grade's settings, with the changes below
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
export BWE_BASE_CONFIG = $(BWE_FLOW)/config.mk

export SDC_FILE ?= $(BWE_ROOT)/constraints/bwe_1100_func.sdc
export SCAN_CHAIN_REPORT = $(WORK_HOME)/scan_chains_1100.txt

# floorplan
# The outline stays the 1.0 GHz grade's. The grade's netlist, without the
# full adder cell, fills 56.6% of it at synthesis, against 54.1%.
export BWE_UTILIZATION = 57

# clock tree and repair
export BWE_SCAN_EN_SHIFT_SETUP = 1
