# 1.1 GHz grade, revision 05: the grade's settings
include $(dir $(lastword $(MAKEFILE_LIST)))config_1100.mk

export SCAN_CHAIN_REPORT = $(WORK_HOME)/scan_chains_r05.txt
