# Spare cells on revision 04's 1.0 GHz layout, added by laypnr. Included by
# the top Makefile after tools/pnr.mk, or run alone with
# make -f tools/pnr.mk -f tools/spare.mk TARGET.

ifndef PNR_MAKE
$(error tools/spare.mk needs the variables of tools/pnr.mk, so include it after that file)
endif

# The inner calls name both files, so that they find these rules whether or
# not the top Makefile includes this one.
SPARE_SUBMAKE = $(MAKE) --no-print-directory -f $(PNR_ROOT)/tools/pnr.mk -f $(PNR_ROOT)/tools/spare.mk

# the spare base's stage in a variant of revision 04's flow, held to 6 cores
# like the revision's own runs
PNR_R04S_RESULTS = $(PNR_BUILD)/results/asap7/bwe/r04s
PNR_R04S_PLAN = $(PNR_BUILD)/spare_clusters_r04.txt
PNR_R04S_MAKE = $(PNR_MAKE) NUM_CORES=6 FLOW_VARIANT=r04s \
  DESIGN_CONFIG=$(PNR_ROOT)/flow/config_r04.mk \
  SYNTH_NETLIST_FILES=$(PNR_r04_NETLIST) SDC_FILE=$(PNR_r04_SDC)

# It reads revision 04's final database and DEF as they stand, so
# pnr-r04-finish must have run first.
.PHONY: pnr-r04-spare pnr-r04-spare-plan pnr-r04-spare-picture
pnr-r04-spare:
	test -f $(PNR_r04_RESULTS)/6_final.odb
	test -f $(PNR_r04_RESULTS)/6_final.def
	$(SPARE_SUBMAKE) $(PNR_R04S_RESULTS)/6_final.gds
	$(SPARE_SUBMAKE) $(PNR_R04S_RESULTS)/6_final.def

pnr-r04-spare-plan: $(PNR_R04S_PLAN)

# cluster plan, from the routed DEF of the start
$(PNR_R04S_PLAN): $(PNR_r04_RESULTS)/6_final.odb $(PNR_ROOT)/flow/spare_plan.py
	test -f $(PNR_r04_RESULTS)/6_final.def
	$(PNR_PYTHON) $(PNR_ROOT)/flow/spare_plan.py --def $(PNR_r04_RESULTS)/6_final.def \
	  --lef $(PNR_PLATFORM)/lef/fakeram_256x64.lef --lef $(PNR_PLATFORM)/lef/fakeregfile_128x64.lef \
	  --out $@

$(PNR_R04S_RESULTS)/6_0_start.spef: $(PNR_r04_RESULTS)/6_final.odb
	mkdir -p $(dir $@)
	echo 'read_liberty $$::env(PNR_UNITS_LIB); foreach lef $$::env(PNR_LEFS) { read_lef $$lef }; read_def $$::env(PNR_DEF); source $$::env(PNR_PLATFORM)/setRC.tcl; define_process_corner -ext_model_index 0 X; extract_parasitics -ext_model_file $$::env(PNR_PLATFORM)/rcx_patterns.rules; write_spef $$::env(PNR_SPEF)' > $@.tcl
	PNR_UNITS_LIB=$(firstword $(wildcard $(PNR_PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_*.lib*)) \
	  PNR_LEFS="$(PNR_LEFS)" PNR_DEF=$(PNR_r04_RESULTS)/6_final.def PNR_PLATFORM=$(PNR_PLATFORM) PNR_SPEF=$@ \
	  $(PNR_OPEN_EXE) -no_splash -threads 6 -exit $@.tcl > $@.log 2>&1
	rm -f $@.tcl

$(PNR_R04S_RESULTS)/6_1_fill.odb: $(PNR_r04_RESULTS)/6_final.odb $(PNR_R04S_RESULTS)/6_0_start.spef \
  $(PNR_R04S_PLAN) $(PNR_ROOT)/flow/spare.tcl
	$(PNR_R04S_MAKE) RUN_SCRIPT=$(PNR_ROOT)/flow/spare.tcl RUN_LOG_NAME_STEM=6_0_spare \
	  BWE_ECO_START=$(PNR_r04_RESULTS)/6_final.odb BWE_ECO_SPEF=$(PNR_R04S_RESULTS)/6_0_start.spef \
	  BWE_SPARE_PLAN=$(PNR_R04S_PLAN) BWE_SPARE_LEVEL=bwe_r04 run
	cp $(PNR_r04_RESULTS)/6_1_fill.sdc $(PNR_R04S_RESULTS)/6_1_fill.sdc

# The report writes the DEF that the GDS merge reads. The DEF with the
# routing obstructions replaces it once the GDS is merged.
$(PNR_R04S_RESULTS)/6_final.gds: $(PNR_R04S_RESULTS)/6_1_fill.odb
	$(PNR_R04S_MAKE) do-6_report
	$(PNR_R04S_MAKE) do-gds
	rm -f $(PNR_R04S_RESULTS)/6_final.def
	$(SPARE_SUBMAKE) $(PNR_R04S_RESULTS)/6_final.def

pnr-r04-spare-picture: $(PNR_BUILD)/bwe_r04s.png

$(PNR_BUILD)/bwe_r04s.png: $(PNR_R04S_RESULTS)/6_final.def $(PNR_ROOT)/flow/picture.tcl
	PNR_DEF=$< PNR_IMAGE=$@ PNR_LEFS="$(PNR_LEFS)" \
	  QT_QPA_PLATFORM=offscreen $(PNR_OPEN_EXE) -no_splash -exit $(PNR_ROOT)/flow/picture.tcl \
	  > $@.log 2>&1
