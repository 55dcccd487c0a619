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
# The flow's stages run one at a time (-j1) even when make signoff runs levels
# side by side: under a parallel make the floorplan's constraints were
# wanted before the step that writes them had run.
PNR_MAKE = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile -f $(PNR_ROOT)/tools/pnr.mk \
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
$(PNR_BUILD)/results/asap7/bwe/%.def: $(PNR_BUILD)/results/asap7/bwe/%.odb
	echo 'read_db $$::env(PNR_ODB); write_def $$::env(PNR_DEF)' > $@.tcl
	PNR_ODB=$< PNR_DEF=$@ $(PNR_EXE) -exit $@.tcl > $@.log 2>&1
	rm -f $@.tcl

# ECO: a variant of the flow that starts from the routed base and keeps its
# own results. pnr-finish runs first, so that the base's DEF is current.
PNR_ECO_RESULTS = $(PNR_BUILD)/results/asap7/bwe/eco
PNR_ECO_MAKE = $(PNR_MAKE) FLOW_VARIANT=eco

.PHONY: pnr-eco
pnr-eco: pnr-finish
	$(MAKE) --no-print-directory $(PNR_ECO_RESULTS)/6_final.gds
	rm -f $(PNR_ECO_RESULTS)/6_final.def
	$(MAKE) --no-print-directory $(PNR_ECO_RESULTS)/6_final.def

# The start's parasitics come from openroad with the kit's rules and via
# resistances, as sign-off extracts them. laypnr's own extraction read the
# failing reset end 1.7 ps worse. setRC.tcl needs a library for its units.
$(PNR_ECO_RESULTS)/6_0_start.spef: $(PNR_RESULTS)/6_final.odb
	mkdir -p $(dir $@)
	echo 'read_liberty $$::env(PNR_UNITS_LIB); foreach lef $$::env(PNR_LEFS) { read_lef $$lef }; read_def $$::env(PNR_DEF); source $$::env(PNR_PLATFORM)/setRC.tcl; define_process_corner -ext_model_index 0 X; extract_parasitics -ext_model_file $$::env(PNR_PLATFORM)/rcx_patterns.rules; write_spef $$::env(PNR_SPEF)' > $@.tcl
	PNR_UNITS_LIB=$(firstword $(wildcard $(PNR_PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_*.lib*)) \
	  PNR_LEFS="$(PNR_LEFS)" PNR_DEF=$(PNR_RESULTS)/6_final.def PNR_PLATFORM=$(PNR_PLATFORM) PNR_SPEF=$@ \
	  $(PNR_OPEN_EXE) -no_splash -threads 8 -exit $@.tcl > $@.log 2>&1
	rm -f $@.tcl

# laypnr's hold repair also pads ends that meet the margin: on this block it
# added 940 buffers and resized 369 cells for one failing end.
# -hold_missed_only keeps it to the ends under the margin.
$(PNR_ECO_RESULTS)/6_1_fill.odb: $(PNR_RESULTS)/6_final.odb $(PNR_ECO_RESULTS)/6_0_start.spef \
  $(PNR_ROOT)/flow/eco.tcl
	$(PNR_ECO_MAKE) RUN_SCRIPT=$(PNR_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  BWE_ECO_START=$(PNR_RESULTS)/6_final.odb BWE_ECO_SPEF=$(PNR_ECO_RESULTS)/6_0_start.spef \
	  BWE_ECO_REPAIR_OPTIONS=-hold_missed_only run
	cp $(PNR_RESULTS)/6_1_fill.sdc $(PNR_ECO_RESULTS)/6_1_fill.sdc

# The report writes the DEF that the GDS merge reads, so the two run one
# after the other even under make -j.
$(PNR_ECO_RESULTS)/6_final.gds: $(PNR_ECO_RESULTS)/6_1_fill.odb
	$(PNR_ECO_MAKE) do-6_report
	$(PNR_ECO_MAKE) do-gds

# ECO 1 (revision 02): a variant that starts from the final database of the
# ECO above, the signed-off layout of release 1.2
PNR_ECO1_RESULTS = $(PNR_BUILD)/results/asap7/bwe/eco1
PNR_ECO1_MAKE = $(PNR_MAKE) FLOW_VARIANT=eco1

# It reads the ECO's final database as it stands, so that it can run beside
# checks that read that database; pnr-eco must have run first.
.PHONY: pnr-eco1
pnr-eco1:
	test -f $(PNR_ECO_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory $(PNR_ECO1_RESULTS)/6_final.gds
	rm -f $(PNR_ECO1_RESULTS)/6_final.def
	$(MAKE) --no-print-directory $(PNR_ECO1_RESULTS)/6_final.def

$(PNR_ECO1_RESULTS)/6_0_start.spef: $(PNR_ECO_RESULTS)/6_final.odb
	mkdir -p $(dir $@)
	echo 'read_liberty $$::env(PNR_UNITS_LIB); foreach lef $$::env(PNR_LEFS) { read_lef $$lef }; read_def $$::env(PNR_DEF); source $$::env(PNR_PLATFORM)/setRC.tcl; define_process_corner -ext_model_index 0 X; extract_parasitics -ext_model_file $$::env(PNR_PLATFORM)/rcx_patterns.rules; write_spef $$::env(PNR_SPEF)' > $@.tcl
	PNR_UNITS_LIB=$(firstword $(wildcard $(PNR_PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_*.lib*)) \
	  PNR_LEFS="$(PNR_LEFS)" PNR_DEF=$(PNR_ECO_RESULTS)/6_final.def PNR_PLATFORM=$(PNR_PLATFORM) PNR_SPEF=$@ \
	  $(PNR_OPEN_EXE) -no_splash -threads 8 -exit $@.tcl > $@.log 2>&1
	rm -f $@.tcl

$(PNR_ECO1_RESULTS)/6_1_fill.odb: $(PNR_ECO_RESULTS)/6_final.odb $(PNR_ECO1_RESULTS)/6_0_start.spef \
  $(PNR_ROOT)/flow/eco1.tcl
	$(PNR_ECO1_MAKE) RUN_SCRIPT=$(PNR_ROOT)/flow/eco1.tcl RUN_LOG_NAME_STEM=6_0_eco1 \
	  BWE_ECO_START=$(PNR_ECO_RESULTS)/6_final.odb BWE_ECO_SPEF=$(PNR_ECO1_RESULTS)/6_0_start.spef run
	cp $(PNR_ECO_RESULTS)/6_1_fill.sdc $(PNR_ECO1_RESULTS)/6_1_fill.sdc

$(PNR_ECO1_RESULTS)/6_final.gds: $(PNR_ECO1_RESULTS)/6_1_fill.odb
	$(PNR_ECO1_MAKE) do-6_report
	$(PNR_ECO1_MAKE) do-gds

# Spare cells (level bwe_spare): a variant that starts from the final
# database of ECO 1
PNR_SPARE_RESULTS = $(PNR_BUILD)/results/asap7/bwe/spare
PNR_SPARE_MAKE = $(PNR_MAKE) FLOW_VARIANT=spare

# It reads ECO 1's final database and DEF as they stand; pnr-eco1 must have
# run first. The DEF with the routing obstructions replaces the flow's own
# once the GDS is merged, and only then, since ECO 2's sign-off reads it as
# the start while this level's sign-off runs.
.PHONY: pnr-spare
pnr-spare:
	test -f $(PNR_ECO1_RESULTS)/6_final.odb
	test -f $(PNR_ECO1_RESULTS)/6_final.def
	$(MAKE) --no-print-directory $(PNR_SPARE_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory $(PNR_SPARE_RESULTS)/6_final.def

$(PNR_SPARE_RESULTS)/6_0_start.spef: $(PNR_ECO1_RESULTS)/6_final.odb
	mkdir -p $(dir $@)
	echo 'read_liberty $$::env(PNR_UNITS_LIB); foreach lef $$::env(PNR_LEFS) { read_lef $$lef }; read_def $$::env(PNR_DEF); source $$::env(PNR_PLATFORM)/setRC.tcl; define_process_corner -ext_model_index 0 X; extract_parasitics -ext_model_file $$::env(PNR_PLATFORM)/rcx_patterns.rules; write_spef $$::env(PNR_SPEF)' > $@.tcl
	PNR_UNITS_LIB=$(firstword $(wildcard $(PNR_PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_*.lib*)) \
	  PNR_LEFS="$(PNR_LEFS)" PNR_DEF=$(PNR_ECO1_RESULTS)/6_final.def PNR_PLATFORM=$(PNR_PLATFORM) PNR_SPEF=$@ \
	  $(PNR_OPEN_EXE) -no_splash -threads 8 -exit $@.tcl > $@.log 2>&1
	rm -f $@.tcl

$(PNR_SPARE_RESULTS)/6_1_fill.odb: $(PNR_ECO1_RESULTS)/6_final.odb $(PNR_SPARE_RESULTS)/6_0_start.spef \
  $(PNR_ROOT)/flow/spare.tcl
	$(PNR_SPARE_MAKE) RUN_SCRIPT=$(PNR_ROOT)/flow/spare.tcl RUN_LOG_NAME_STEM=6_0_spare \
	  BWE_ECO_START=$(PNR_ECO1_RESULTS)/6_final.odb BWE_ECO_SPEF=$(PNR_SPARE_RESULTS)/6_0_start.spef run
	cp $(PNR_ECO1_RESULTS)/6_1_fill.sdc $(PNR_SPARE_RESULTS)/6_1_fill.sdc

$(PNR_SPARE_RESULTS)/6_final.gds: $(PNR_SPARE_RESULTS)/6_1_fill.odb
	$(PNR_SPARE_MAKE) do-6_report
	$(PNR_SPARE_MAKE) do-gds
	rm -f $(PNR_SPARE_RESULTS)/6_final.def
	$(MAKE) --no-print-directory $(PNR_SPARE_RESULTS)/6_final.def

# ECO 2 (revision 03): a variant that starts from the spare base's final
# database and rewires spare cells only, in metal and via layers
PNR_ECO2_RESULTS = $(PNR_BUILD)/results/asap7/bwe/eco2
PNR_ECO2_MAKE = $(PNR_MAKE) FLOW_VARIANT=eco2

.PHONY: pnr-eco2
pnr-eco2:
	test -f $(PNR_SPARE_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory $(PNR_ECO2_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory $(PNR_ECO2_RESULTS)/6_final.def

$(PNR_ECO2_RESULTS)/6_0_start.spef: $(PNR_SPARE_RESULTS)/6_final.odb
	mkdir -p $(dir $@)
	echo 'read_liberty $$::env(PNR_UNITS_LIB); foreach lef $$::env(PNR_LEFS) { read_lef $$lef }; read_def $$::env(PNR_DEF); source $$::env(PNR_PLATFORM)/setRC.tcl; define_process_corner -ext_model_index 0 X; extract_parasitics -ext_model_file $$::env(PNR_PLATFORM)/rcx_patterns.rules; write_spef $$::env(PNR_SPEF)' > $@.tcl
	PNR_UNITS_LIB=$(firstword $(wildcard $(PNR_PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_*.lib*)) \
	  PNR_LEFS="$(PNR_LEFS)" PNR_DEF=$(PNR_SPARE_RESULTS)/6_final.def PNR_PLATFORM=$(PNR_PLATFORM) PNR_SPEF=$@ \
	  $(PNR_OPEN_EXE) -no_splash -threads 8 -exit $@.tcl > $@.log 2>&1
	rm -f $@.tcl

$(PNR_ECO2_RESULTS)/6_1_fill.odb: $(PNR_SPARE_RESULTS)/6_final.odb $(PNR_ECO2_RESULTS)/6_0_start.spef \
  $(PNR_ROOT)/flow/eco2.tcl
	$(PNR_ECO2_MAKE) RUN_SCRIPT=$(PNR_ROOT)/flow/eco2.tcl RUN_LOG_NAME_STEM=6_0_eco2 \
	  BWE_ECO_START=$(PNR_SPARE_RESULTS)/6_final.odb BWE_ECO_SPEF=$(PNR_ECO2_RESULTS)/6_0_start.spef run
	cp $(PNR_SPARE_RESULTS)/6_1_fill.sdc $(PNR_ECO2_RESULTS)/6_1_fill.sdc

$(PNR_ECO2_RESULTS)/6_final.gds: $(PNR_ECO2_RESULTS)/6_1_fill.odb
	$(PNR_ECO2_MAKE) do-6_report
	$(PNR_ECO2_MAKE) do-gds
	rm -f $(PNR_ECO2_RESULTS)/6_final.def
	$(MAKE) --no-print-directory $(PNR_ECO2_RESULTS)/6_final.def

# The 1.1 GHz grade: its own netlist, constraints and settings, in a
# variant of the flow with results of its own
PNR_G1100_VARIANT ?= g1100
PNR_G1100_RESULTS = $(PNR_BUILD)/results/asap7/bwe/$(PNR_G1100_VARIANT)
PNR_G1100_NETLIST ?= $(PNR_ROOT)/build/g1100/synth/bwe.v
PNR_G1100_SDC ?= $(PNR_ROOT)/constraints/bwe_1100_func.sdc
PNR_G1100_MAKE = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile -f $(PNR_ROOT)/tools/pnr.mk \
  PNR_INNER=1 NUM_CORES=8 FLOW_VARIANT=$(PNR_G1100_VARIANT) \
  DESIGN_CONFIG=$(PNR_ROOT)/flow/config_1100.mk \
  WORK_HOME=$(PNR_BUILD) \
  OPENROAD_EXE=$(PNR_EXE) \
  SYNTH_NETLIST_FILES=$(PNR_G1100_NETLIST) \
  SDC_FILE=$(PNR_G1100_SDC) \
  -o $(PNR_G1100_RESULTS)/1_2_yosys.v -o $(PNR_G1100_RESULTS)/1_2_yosys.sdc

$(PNR_G1100_RESULTS)/1_2_yosys.v: $(PNR_G1100_NETLIST)
	mkdir -p $(dir $@)
	cp $< $@
	rm -f $(PNR_G1100_RESULTS)/1_synth.odb

$(PNR_G1100_RESULTS)/1_2_yosys.sdc: $(PNR_G1100_SDC)
	mkdir -p $(dir $@)
	cp $< $@
	rm -f $(PNR_G1100_RESULTS)/1_synth.odb

.PHONY: pnr-1100-netlist pnr-1100-floorplan pnr-1100-place pnr-1100-cts pnr-1100-grt pnr-1100-route \
  pnr-1100-finish pnr-1100-place-def pnr-1100-picture pnr-1100-route-picture
pnr-1100-netlist: $(PNR_G1100_RESULTS)/1_2_yosys.v $(PNR_G1100_RESULTS)/1_2_yosys.sdc

pnr-1100-floorplan pnr-1100-place pnr-1100-cts pnr-1100-grt pnr-1100-route: pnr-1100-netlist
	$(PNR_G1100_MAKE) $(patsubst pnr-1100-%,%,$@)

pnr-1100-finish: pnr-1100-netlist
	$(PNR_G1100_MAKE) finish
	rm -f $(PNR_G1100_RESULTS)/6_final.def
	$(MAKE) --no-print-directory $(PNR_G1100_RESULTS)/6_final.def

pnr-1100-place-def: pnr-1100-place
	$(MAKE) --no-print-directory $(PNR_G1100_RESULTS)/3_place.def

pnr-1100-picture: $(PNR_BUILD)/bwe_1100_place.png
pnr-1100-route-picture: $(PNR_BUILD)/bwe_1100_route.png

$(PNR_BUILD)/bwe_1100_place.png: $(PNR_G1100_RESULTS)/3_place.def $(PNR_ROOT)/flow/picture.tcl
$(PNR_BUILD)/bwe_1100_route.png: $(PNR_G1100_RESULTS)/6_final.def $(PNR_ROOT)/flow/picture.tcl
$(PNR_BUILD)/bwe_1100_place.png $(PNR_BUILD)/bwe_1100_route.png:
	PNR_DEF=$< PNR_IMAGE=$@ PNR_LEFS="$(PNR_LEFS)" \
	  QT_QPA_PLATFORM=offscreen $(PNR_OPEN_EXE) -no_splash -exit $(PNR_ROOT)/flow/picture.tcl \
	  > $@.log 2>&1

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

# ECO 1: the whole block
.PHONY: pnr-eco1-picture
pnr-eco1-picture: $(PNR_BUILD)/bwe_eco1.png

$(PNR_BUILD)/bwe_eco1.png: $(PNR_ECO1_RESULTS)/6_final.def $(PNR_ROOT)/flow/picture.tcl
	PNR_DEF=$< PNR_IMAGE=$@ PNR_LEFS="$(PNR_LEFS)" \
	  QT_QPA_PLATFORM=offscreen $(PNR_OPEN_EXE) -no_splash -exit $(PNR_ROOT)/flow/picture.tcl \
	  > $@.log 2>&1

# spare cells: the whole block
.PHONY: pnr-spare-picture
pnr-spare-picture: $(PNR_BUILD)/bwe_spare.png

$(PNR_BUILD)/bwe_spare.png: $(PNR_SPARE_RESULTS)/6_final.def $(PNR_ROOT)/flow/picture.tcl
	PNR_DEF=$< PNR_IMAGE=$@ PNR_LEFS="$(PNR_LEFS)" \
	  QT_QPA_PLATFORM=offscreen $(PNR_OPEN_EXE) -no_splash -exit $(PNR_ROOT)/flow/picture.tcl \
	  > $@.log 2>&1

# ECO 2: the whole block
.PHONY: pnr-eco2-picture
pnr-eco2-picture: $(PNR_BUILD)/bwe_eco2.png

$(PNR_BUILD)/bwe_eco2.png: $(PNR_ECO2_RESULTS)/6_final.def $(PNR_ROOT)/flow/picture.tcl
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

# the grade's grid against its first estimate of power, 90 mW at 1.0 GHz
# scaled to 99 mW, with its macro figures
.PHONY: pnr-1100-ir
pnr-1100-ir: $(PNR_G1100_RESULTS)/3_place.def $(PNR_BUMPS)
	mkdir -p $(PNR_BUILD)/ir_1100
	cd $(PNR_BUILD)/ir_1100 && BWE_DEF=$< BWE_BUMPS=$(PNR_BUMPS) BWE_LEFS="$(PNR_LEFS)" \
	  BWE_IR_MW=99 BWE_IR_MACRO_MW="2.75 3.3" \
	  $(PNR_OPEN_EXE) -no_splash -threads 8 -exit $(PNR_ROOT)/flow/ir_grid_only.tcl > ir.log 2>&1
	grep '^ir:\|^power:' $(PNR_BUILD)/ir_1100/ir.log

# Revisions 04 (1.0 GHz) and 05 (1.1 GHz): the whole flow on each revision's
# netlist, in a variant named like its synthesis folder and settings file.
# The two may run side by side on 15 cores, so each is held to 6.
PNR_r04_SDC ?= $(PNR_ROOT)/constraints/bwe_func.sdc
PNR_r05_SDC ?= $(PNR_ROOT)/constraints/bwe_1100_func.sdc
PNR_r05_IR = BWE_IR_MW=99 BWE_IR_MACRO_MW="2.75 3.3"

define pnr_revision
PNR_$(1)_RESULTS = $$(PNR_BUILD)/results/asap7/bwe/$(1)
PNR_$(1)_NETLIST ?= $$(PNR_ROOT)/build/$(1)/synth/bwe.v
PNR_$(1)_MAKE = $$(MAKE) --no-print-directory -j1 -f $$(FLOW_HOME)/Makefile -f $$(PNR_ROOT)/tools/pnr.mk \
  PNR_INNER=1 NUM_CORES=6 FLOW_VARIANT=$(1) \
  DESIGN_CONFIG=$$(PNR_ROOT)/flow/config_$(1).mk \
  WORK_HOME=$$(PNR_BUILD) \
  OPENROAD_EXE=$$(PNR_EXE) \
  SYNTH_NETLIST_FILES=$$(PNR_$(1)_NETLIST) \
  SDC_FILE=$$(PNR_$(1)_SDC) \
  -o $$(PNR_$(1)_RESULTS)/1_2_yosys.v -o $$(PNR_$(1)_RESULTS)/1_2_yosys.sdc

$$(PNR_$(1)_RESULTS)/1_2_yosys.v: $$(PNR_$(1)_NETLIST)
	mkdir -p $$(dir $$@)
	cp $$< $$@
	rm -f $$(PNR_$(1)_RESULTS)/1_synth.odb

$$(PNR_$(1)_RESULTS)/1_2_yosys.sdc: $$(PNR_$(1)_SDC)
	mkdir -p $$(dir $$@)
	cp $$< $$@
	rm -f $$(PNR_$(1)_RESULTS)/1_synth.odb

.PHONY: pnr-$(1)-netlist pnr-$(1)-floorplan pnr-$(1)-place pnr-$(1)-cts pnr-$(1)-grt pnr-$(1)-route \
  pnr-$(1)-finish pnr-$(1)-place-def pnr-$(1)-picture pnr-$(1)-route-picture pnr-$(1)-ir
pnr-$(1)-netlist: $$(PNR_$(1)_RESULTS)/1_2_yosys.v $$(PNR_$(1)_RESULTS)/1_2_yosys.sdc

pnr-$(1)-floorplan pnr-$(1)-place pnr-$(1)-cts pnr-$(1)-grt pnr-$(1)-route: pnr-$(1)-netlist
	$$(PNR_$(1)_MAKE) $$(patsubst pnr-$(1)-%,%,$$@)

pnr-$(1)-finish: pnr-$(1)-netlist
	$$(PNR_$(1)_MAKE) finish
	rm -f $$(PNR_$(1)_RESULTS)/6_final.def
	$$(MAKE) --no-print-directory $$(PNR_$(1)_RESULTS)/6_final.def

pnr-$(1)-place-def: pnr-$(1)-place
	$$(MAKE) --no-print-directory $$(PNR_$(1)_RESULTS)/3_place.def

pnr-$(1)-picture: $$(PNR_BUILD)/bwe_$(1)_place.png
pnr-$(1)-route-picture: $$(PNR_BUILD)/bwe_$(1)_route.png

$$(PNR_BUILD)/bwe_$(1)_place.png: $$(PNR_$(1)_RESULTS)/3_place.def $$(PNR_ROOT)/flow/picture.tcl
$$(PNR_BUILD)/bwe_$(1)_route.png: $$(PNR_$(1)_RESULTS)/6_final.def $$(PNR_ROOT)/flow/picture.tcl
$$(PNR_BUILD)/bwe_$(1)_place.png $$(PNR_BUILD)/bwe_$(1)_route.png:
	PNR_DEF=$$< PNR_IMAGE=$$@ PNR_LEFS="$$(PNR_LEFS)" \
	  QT_QPA_PLATFORM=offscreen $$(PNR_OPEN_EXE) -no_splash -exit $$(PNR_ROOT)/flow/picture.tcl \
	  > $$@.log 2>&1

# The bump map comes from the level's own floorplan, so that the base need
# not be built for it.
$$(PNR_BUILD)/bumps_$(1).toml: $$(PNR_$(1)_RESULTS)/2_floorplan.def $$(PNR_ROOT)/flow/bump_sources.py
	$$(PNR_PYTHON) $$(PNR_ROOT)/flow/bump_sources.py --def $$< --toml $$@ --table $$(PNR_BUILD)/bump_sites_$(1).txt

pnr-$(1)-ir: $$(PNR_$(1)_RESULTS)/3_place.def $$(PNR_BUILD)/bumps_$(1).toml
	mkdir -p $$(PNR_BUILD)/ir_$(1)
	cd $$(PNR_BUILD)/ir_$(1) && BWE_DEF=$$< BWE_BUMPS=$$(PNR_BUILD)/bumps_$(1).toml BWE_LEFS="$$(PNR_LEFS)" $$(PNR_$(1)_IR) \
	  $$(PNR_OPEN_EXE) -no_splash -threads 6 -exit $$(PNR_ROOT)/flow/ir_grid_only.tcl > ir.log 2>&1
	grep '^ir:\|^power:' $$(PNR_BUILD)/ir_$(1)/ir.log
endef

$(foreach variant,r04 r05,$(eval $(call pnr_revision,$(variant))))

pnr-check: $(PNR_RESULTS)/3_place.def
	$(PNR_PYTHON) $(PNR_ROOT)/signoff/checks/check_floorplan.py --def $< \
	  --config $(PNR_ROOT)/flow/config.mk --pins $(PNR_ROOT)/flow/pin_order.txt
	$(PNR_PYTHON) $(PNR_ROOT)/signoff/checks/check_floorplan.py --def $< \
	  --config $(PNR_ROOT)/flow/config.mk --pins $(PNR_ROOT)/flow/pin_order.txt --self-test

else

# Inside the flow's make: stages also depend on the hooks that the flow does
# not list, so that a changed hook reruns its stage and those after it.
$(RESULTS_DIR)/2_1_floorplan.odb: $(PRE_FLOORPLAN_TCL) $(POST_FLOORPLAN_TCL) $(BWE_PIN_ORDER) $(DESIGN_CONFIG) \
  $(BWE_BASE_CONFIG)
$(RESULTS_DIR)/2_4_floorplan_pdn.odb: $(LAYER_PARASITICS_FILE)
$(RESULTS_DIR)/3_3_place_gp.odb: $(PRE_GLOBAL_PLACE_TCL) $(POST_GLOBAL_PLACE_TCL) \
  $(BWE_FLOW)/engine_cone.tcl $(BWE_FLOW)/port_registers.tcl $(BWE_FLOW)/scan_stitch.tcl
$(RESULTS_DIR)/3_5_place_dp.odb: $(PRE_DETAIL_PLACE_TCL) $(POST_DETAIL_PLACE_TCL) $(BWE_FLOW)/keepout.tcl
$(RESULTS_DIR)/4_1_cts.odb: $(PRE_CTS_TCL) $(POST_CTS_TCL) $(BWE_SDC) $(BWE_SHIFT_SDC) $(BWE_FLOW)/modes.tcl
$(RESULTS_DIR)/5_1_grt.odb: $(PRE_GLOBAL_ROUTE_TCL) $(POST_GLOBAL_ROUTE_TCL)
$(RESULTS_DIR)/5_2_route.odb: $(PRE_DETAIL_ROUTE_TCL)

endif
