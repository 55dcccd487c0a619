# synthesis with gatesyn; included by the top Makefile, or run as make -f tools/synth.mk

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

SYNTH_DIR ?= build/synth
SYNTH_THREADS ?= 4
SYNTH_EFFORT ?= high
SYNTH_SDC ?= constraints/bwe_func.sdc
SYNTH_DESIGN ?= design.json
DESIGN_TOP := $(shell python3 -c 'import json; print(json.load(open("$(SYNTH_DESIGN)"))["top"])')
DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(SYNTH_DESIGN)"))["files"]))')

ASAP7_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_LIBS = $(foreach vt,LVT RVT SLVT,$(ASAP7_NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(ASAP7_NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(ASAP7_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_NLDM)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_NLDM)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
	$(ASAP7_NLDM)/fakeram_256x64.lib $(ASAP7_NLDM)/fakeregfile_128x64.lib

SYNTH_DONT_USE ?=
SYNTH_RUN = SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_DONT_USE="$(SYNTH_DONT_USE)" gatesyn tools/synth.tcl

.PHONY: synth synth-units vt-share

synth: $(SYNTH_DIR)/$(DESIGN_TOP).v $(SYNTH_DIR)/$(DESIGN_TOP).sdc

$(SYNTH_DIR)/$(DESIGN_TOP).v: tools/synth.tcl $(SYNTH_SDC) $(SYNTH_DESIGN) $(DESIGN_FILES)
	@mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages
	$(SYNTH_RUN) $(DESIGN_TOP) $(SYNTH_DIR) $(SYNTH_SDC) $(DESIGN_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log

$(SYNTH_DIR)/$(DESIGN_TOP).sdc: $(SYNTH_SDC)
	@mkdir -p $(SYNTH_DIR)
	cp $< $@

vt-share: $(SYNTH_DIR)/$(DESIGN_TOP).v
	python3 signoff/checks/vt_share.py --top $(DESIGN_TOP) $<

# each unit alone, at one period for every clock and a fifth of it at the ports
UNIT_PERIOD ?= 1000
UNIT_FILES = $(filter-out rtl/$(DESIGN_TOP).v,$(wildcard rtl/*.v))
SYNTH_UNITS ?= $(filter-out bwe_clock_gate bwe_sync bwe_reset_sync bwe_sram_%,$(basename $(notdir $(UNIT_FILES))))

synth-units: $(foreach unit,$(SYNTH_UNITS),$(SYNTH_DIR)/units/$(unit)/reports/results.txt)

$(SYNTH_DIR)/units/%/reports/results.txt: tools/synth.tcl $(UNIT_FILES)
	@mkdir -p $(SYNTH_DIR)/units/$*
	$(SYNTH_RUN) $* $(SYNTH_DIR)/units/$* -period=$(UNIT_PERIOD) $(UNIT_FILES) > $(SYNTH_DIR)/units/$*/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/units/$*/synth.log; exit 1; }
	@grep -h "FLOW-040" $(SYNTH_DIR)/units/$*/synth.log
