# Place and route: the flow's stages on the synthesized netlist, run by laypnr.
# Included by the top Makefile, or run alone with make -f tools/pnr.mk TARGET.

ifneq ($(PNR_INNER),1)

PNR_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
PNR_EXE ?= $(shell command -v laypnr)
PNR_OPEN_EXE ?= $(shell command -v openroad)
PNR_PYTHON ?= python3
PNR_BUILD ?= $(PNR_ROOT)/build/flow
PNR_NETLIST ?= $(PNR_ROOT)/build/synth/bwe.v
PNR_SDC ?= $(PNR_ROOT)/constraints/bwe_func.sdc
PNR_BUMPS ?= $(PNR_ROOT)/signoff/bwe_bumps.toml
PNR_RESULTS = $(PNR_BUILD)/results/asap7/bwe/base
PNR_PLATFORM = $(FLOW_HOME)/platforms/asap7
PNR_LEFS = $(PNR_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(wildcard $(PNR_PLATFORM)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
  $(PNR_PLATFORM)/lef/fakeram_256x64.lef $(PNR_PLATFORM)/lef/fakeregfile_128x64.lef

# The netlist is copied in by hand, and -o keeps the flow from synthesizing it
# again. A new netlist or SDC removes 1_synth.odb, so every stage runs again.
PNR_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile -f $(PNR_ROOT)/tools/pnr.mk \
  PNR_INNER=1 NUM_CORES=8 \
  DESIGN_CONFIG=$(PNR_ROOT)/flow/config.mk \
  WORK_HOME=$(PNR_BUILD) \
  OPENROAD_EXE=$(PNR_EXE) \
  SYNTH_NETLIST_FILES=$(PNR_NETLIST) \
  SDC_FILE=$(PNR_SDC) \
  -o $(PNR_RESULTS)/1_2_yosys.v -o $(PNR_RESULTS)/1_2_yosys.sdc

$(PNR_RESULTS)/1_2_yosys.v: $(PNR_NETLIST)
	mkdir -p $(dir $@)
	cp $< $@
	rm -f $(PNR_RESULTS)/1_synth.odb

$(PNR_RESULTS)/1_2_yosys.sdc: $(PNR_SDC)
	mkdir -p $(dir $@)
	cp $< $@
	rm -f $(PNR_RESULTS)/1_synth.odb

.PHONY: pnr-netlist pnr-floorplan pnr-place pnr-cts pnr-grt pnr-route pnr-finish
pnr-netlist: $(PNR_RESULTS)/1_2_yosys.v $(PNR_RESULTS)/1_2_yosys.sdc

pnr-floorplan pnr-place pnr-cts pnr-grt pnr-route: pnr-netlist
	$(PNR_MAKE) $(patsubst pnr-%,%,$@)

# The flow's own final DEF leaves out the routing obstructions, the notch's
# among them: sign-off reads one written from the final database instead.
pnr-finish: pnr-netlist
	$(PNR_MAKE) finish
	rm -f $(PNR_RESULTS)/6_final.def
	$(MAKE) --no-print-directory $(PNR_RESULTS)/6_final.def

# DEF for the open tools and for sign-off, which cannot read the flow's database
$(PNR_RESULTS)/%.def: $(PNR_RESULTS)/%.odb
	echo 'read_db $$::env(PNR_ODB); write_def $$::env(PNR_DEF)' > $@.tcl
	PNR_ODB=$< PNR_DEF=$@ $(PNR_EXE) -exit $@.tcl > $@.log 2>&1
	rm -f $@.tcl

$(PNR_BUMPS): $(PNR_RESULTS)/2_floorplan.def $(PNR_ROOT)/flow/bump_sources.py
	$(PNR_PYTHON) $(PNR_ROOT)/flow/bump_sources.py --def $< --toml $@ --table $(PNR_BUILD)/bump_sites.txt

.PHONY: pnr-bumps pnr-place-def pnr-picture pnr-route-picture pnr-ir pnr-check
pnr-bumps: $(PNR_BUMPS)
pnr-place-def: $(PNR_RESULTS)/3_place.def

pnr-picture: $(PNR_BUILD)/bwe_place.png
pnr-route-picture: $(PNR_BUILD)/bwe_route.png

$(PNR_BUILD)/bwe_place.png: $(PNR_RESULTS)/3_place.def $(PNR_ROOT)/flow/picture.tcl
$(PNR_BUILD)/bwe_route.png: $(PNR_RESULTS)/6_final.def $(PNR_ROOT)/flow/picture.tcl
$(PNR_BUILD)/bwe_place.png $(PNR_BUILD)/bwe_route.png:
	PNR_DEF=$< PNR_IMAGE=$@ PNR_LEFS="$(PNR_LEFS)" \
	  QT_QPA_PLATFORM=offscreen $(PNR_OPEN_EXE) -no_splash -exit $(PNR_ROOT)/flow/picture.tcl \
	  > $@.log 2>&1

# The router has no command that sets an instance's power, so the grid-only
# drop runs in openroad.
pnr-ir: $(PNR_RESULTS)/3_place.def $(PNR_BUMPS)
	mkdir -p $(PNR_BUILD)/ir
	cd $(PNR_BUILD)/ir && BWE_DEF=$< BWE_BUMPS=$(PNR_BUMPS) BWE_LEFS="$(PNR_LEFS)" \
	  $(PNR_OPEN_EXE) -no_splash -threads 8 -exit $(PNR_ROOT)/flow/ir_grid_only.tcl > ir.log 2>&1
	grep '^ir:\|^power:' $(PNR_BUILD)/ir/ir.log

pnr-check: $(PNR_RESULTS)/3_place.def
	$(PNR_PYTHON) $(PNR_ROOT)/signoff/checks/check_floorplan.py --def $< \
	  --config $(PNR_ROOT)/flow/config.mk --pins $(PNR_ROOT)/flow/pin_order.txt
	$(PNR_PYTHON) $(PNR_ROOT)/signoff/checks/check_floorplan.py --def $< \
	  --config $(PNR_ROOT)/flow/config.mk --pins $(PNR_ROOT)/flow/pin_order.txt --self-test

else

# Inside the flow's make: stages also depend on the hooks that the flow does
# not list, so that a changed hook reruns its stage and those after it.
$(RESULTS_DIR)/2_1_floorplan.odb: $(PRE_FLOORPLAN_TCL) $(POST_FLOORPLAN_TCL) $(BWE_PIN_ORDER) $(DESIGN_CONFIG)
$(RESULTS_DIR)/2_4_floorplan_pdn.odb: $(LAYER_PARASITICS_FILE)
$(RESULTS_DIR)/3_3_place_gp.odb: $(PRE_GLOBAL_PLACE_TCL) $(POST_GLOBAL_PLACE_TCL) \
  $(BWE_FLOW)/engine_cone.tcl $(BWE_FLOW)/port_registers.tcl $(BWE_FLOW)/scan_stitch.tcl
$(RESULTS_DIR)/3_5_place_dp.odb: $(PRE_DETAIL_PLACE_TCL) $(POST_DETAIL_PLACE_TCL) $(BWE_FLOW)/keepout.tcl
$(RESULTS_DIR)/4_1_cts.odb: $(PRE_CTS_TCL) $(POST_CTS_TCL) $(BWE_SDC) $(BWE_SHIFT_SDC) $(BWE_FLOW)/modes.tcl
$(RESULTS_DIR)/5_1_grt.odb: $(PRE_GLOBAL_ROUTE_TCL) $(POST_GLOBAL_ROUTE_TCL)
$(RESULTS_DIR)/5_2_route.odb: $(PRE_DETAIL_ROUTE_TCL)

endif
