# Hand-off views of the signed-off block, written by laypnr from the ECO database.
# Included by the top Makefile, or run alone with make -f tools/handoff.mk handoff.

HANDOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
HANDOFF_EXE ?= $(shell command -v laypnr)
HANDOFF_OPEN_EXE ?= $(shell command -v openroad)
HANDOFF_PYTHON ?= python3
HANDOFF_THREADS ?= 4
HANDOFF_DIR ?= $(HANDOFF_ROOT)/build/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_FINAL ?= $(HANDOFF_ROOT)/build/flow/results/asap7/bwe/eco
HANDOFF_ODB = $(HANDOFF_FINAL)/6_final.odb
HANDOFF_TOML ?= $(HANDOFF_ROOT)/signoff/bwe.toml
HANDOFF_SIGNOFF ?= $(HANDOFF_ROOT)/build/signoff/bwe
HANDOFF_FUNC_SDC ?= $(HANDOFF_ROOT)/constraints/bwe_func.sdc
HANDOFF_CORE_PERIOD ?= 1000
HANDOFF_IR_MAPS ?=
HANDOFF_PATTERNS ?=
HANDOFF_PATTERNS_PASSED ?=
HANDOFF_EXTRA ?=
HANDOFF_PATTERNS_MADE_FOR ?=
HANDOFF_PLATFORM = $(FLOW_HOME)/platforms/asap7
HANDOFF_RULES = $(HANDOFF_PLATFORM)/rcx_patterns.rules
HANDOFF_TECH_LEF = $(HANDOFF_PLATFORM)/lef/asap7_tech_1x_201209.lef

# one corner's libraries, SS or FF; the macros have a typical view only
HANDOFF_NLDM = $(HANDOFF_PLATFORM)/lib/NLDM
handoff_libs = $(foreach vt,LVT RVT SLVT, \
  $(HANDOFF_NLDM)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(HANDOFF_NLDM)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(HANDOFF_NLDM)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(HANDOFF_NLDM)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(HANDOFF_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(HANDOFF_NLDM)/fakeram_256x64.lib $(HANDOFF_NLDM)/fakeregfile_128x64.lib

HANDOFF_RUN = HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_RULES=$(HANDOFF_RULES) HANDOFF_WORK=$(HANDOFF_WORK) \
  env -u BWE_SCAN_FREE -u BWE_IDEAL_HOLD $(HANDOFF_EXE) -threads $(HANDOFF_THREADS) -no_splash -exit

HANDOFF_VIEWS = bwe.gds bwe.lef bwe_ss.lib bwe_ff.lib bwe_ss.spef bwe_ff.spef bwe.v \
  bwe.sdc bwe_shift.sdc pin_order.txt bwe_pins.txt $(if $(HANDOFF_IR_MAPS),ir_vdd.png ir_vss.png) \
  $(if $(HANDOFF_PATTERNS),bwe_scan.patterns) $(notdir $(HANDOFF_EXTRA))
HANDOFF_FILES = $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS))

ifneq ($(HANDOFF_PATTERNS),)
ifeq ($(HANDOFF_PATTERNS_PASSED),)
$(error HANDOFF_PATTERNS needs HANDOFF_PATTERNS_PASSED, the capture simulation's record)
endif
endif

ifneq ($(HANDOFF_IR_MAPS),)
ifneq ($(words $(HANDOFF_IR_MAPS)),2)
$(error HANDOFF_IR_MAPS takes two pictures, VDD then VSS)
endif
endif

.PHONY: handoff handoff-views handoff-check handoff-self-test handoff-always

handoff: handoff-views handoff-check

handoff-views: $(HANDOFF_DIR)/MANIFEST.txt

$(HANDOFF_WORK):
	mkdir -p $@

# The views of the database depend on source.txt, and the IR maps and the
# manifest on views.txt. Each record is rewritten only when its content
# changes, so a folder written from another database or with another set of
# views is written again, whatever the files' times say.
$(HANDOFF_WORK)/source.txt: handoff-always | $(HANDOFF_WORK)
	echo '$(abspath $(HANDOFF_FINAL))' | cmp -s - $@ || echo '$(abspath $(HANDOFF_FINAL))' > $@

HANDOFF_SET = $(HANDOFF_VIEWS) $(abspath $(HANDOFF_IR_MAPS) $(HANDOFF_PATTERNS) $(HANDOFF_EXTRA))
$(HANDOFF_WORK)/views.txt: handoff-always | $(HANDOFF_WORK)
	echo '$(HANDOFF_SET)' | cmp -s - $@ || echo '$(HANDOFF_SET)' > $@

handoff-always:

$(HANDOFF_DIR)/bwe.gds: $(HANDOFF_FINAL)/6_final.gds $(HANDOFF_WORK)/source.txt
	cp $< $@

$(HANDOFF_DIR)/ir_vdd.png: $(word 1,$(HANDOFF_IR_MAPS)) $(HANDOFF_WORK)/views.txt
	cp $< $@

$(HANDOFF_DIR)/ir_vss.png: $(word 2,$(HANDOFF_IR_MAPS)) $(HANDOFF_WORK)/views.txt
	cp $< $@

$(HANDOFF_DIR)/bwe_scan.patterns: $(HANDOFF_PATTERNS) $(HANDOFF_WORK)/views.txt
	cp $< $@

# views of one level, such as the spare list, copied as they are
$(foreach extra,$(HANDOFF_EXTRA),$(eval $(HANDOFF_DIR)/$(notdir $(extra)): $(extra) $(HANDOFF_WORK)/views.txt ; cp $$< $$@))

$(HANDOFF_DIR)/bwe_shift.sdc: $(HANDOFF_ROOT)/constraints/bwe_shift.sdc | $(HANDOFF_WORK)
	cp $< $@

$(HANDOFF_DIR)/pin_order.txt: $(HANDOFF_ROOT)/flow/pin_order.txt | $(HANDOFF_WORK)
	cp $< $@

$(HANDOFF_DIR)/bwe_pins.txt: $(HANDOFF_FINAL)/6_final.def $(HANDOFF_ROOT)/flow/handoff_pins.py $(HANDOFF_WORK)/source.txt
	$(HANDOFF_PYTHON) $(HANDOFF_ROOT)/flow/handoff_pins.py --def $< --out $@

# The views' constraints are the functional ones less the input drivers.
$(HANDOFF_WORK)/bwe_views.sdc: $(HANDOFF_FUNC_SDC) | $(HANDOFF_WORK)
	grep -q '^[[:space:]]*set_driving_cell' $<
	grep -v '^[[:space:]]*set_driving_cell' $< > $@

$(HANDOFF_DIR)/bwe.lef: $(HANDOFF_ODB) $(HANDOFF_ROOT)/flow/handoff_lef.tcl $(HANDOFF_WORK)/source.txt
	HANDOFF_LEF=$@ $(HANDOFF_RUN) $(HANDOFF_ROOT)/flow/handoff_lef.tcl > $(HANDOFF_WORK)/lef.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/lef.log; exit 1; }
	grep '^handoff:' $(HANDOFF_WORK)/lef.log

$(HANDOFF_DIR)/bwe_%.lib $(HANDOFF_DIR)/bwe_%.spef: $(HANDOFF_ODB) $(HANDOFF_WORK)/bwe_views.sdc \
  $(HANDOFF_ROOT)/flow/handoff_corner.tcl $(HANDOFF_WORK)/source.txt
	HANDOFF_CORNER=$* HANDOFF_LIBS="$(call handoff_libs,$(subst ss,SS,$(subst ff,FF,$*)))" \
	  HANDOFF_SDC=$(HANDOFF_WORK)/bwe_views.sdc \
	  HANDOFF_LIB=$(HANDOFF_DIR)/bwe_$*.lib HANDOFF_SPEF=$(HANDOFF_DIR)/bwe_$*.spef \
	  $(HANDOFF_RUN) $(HANDOFF_ROOT)/flow/handoff_corner.tcl > $(HANDOFF_WORK)/corner_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/corner_$*.log; exit 1; }
	grep '^handoff:' $(HANDOFF_WORK)/corner_$*.log

$(HANDOFF_DIR)/bwe.v $(HANDOFF_DIR)/bwe.sdc &: $(HANDOFF_ODB) $(HANDOFF_FUNC_SDC) \
  $(HANDOFF_ROOT)/flow/handoff_netlist.tcl $(HANDOFF_WORK)/source.txt
	HANDOFF_LIBS="$(call handoff_libs,SS)" HANDOFF_SDC=$(HANDOFF_FUNC_SDC) \
	  HANDOFF_NETLIST=$(HANDOFF_DIR)/bwe.v HANDOFF_WRITTEN_SDC=$(HANDOFF_DIR)/bwe.sdc \
	  $(HANDOFF_RUN) $(HANDOFF_ROOT)/flow/handoff_netlist.tcl > $(HANDOFF_WORK)/netlist.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/netlist.log; exit 1; }
	grep -A1 '^worst slack' $(HANDOFF_WORK)/netlist.log

# IR maps left from an earlier set are removed, so that the folder holds what
# the manifest lists.
$(HANDOFF_DIR)/MANIFEST.txt: $(HANDOFF_FILES) $(HANDOFF_WORK)/views.txt
	$(if $(HANDOFF_IR_MAPS),,rm -f $(HANDOFF_DIR)/ir_vdd.png $(HANDOFF_DIR)/ir_vss.png)
	$(if $(HANDOFF_PATTERNS),,rm -f $(HANDOFF_DIR)/bwe_scan.patterns)
	cd $(HANDOFF_DIR) && sha256sum $(HANDOFF_VIEWS) > $(abspath $@)

HANDOFF_CHECK = $(HANDOFF_PYTHON) $(HANDOFF_ROOT)/signoff/checks/handoff_views.py --dir $(HANDOFF_DIR) \
  --work $(HANDOFF_WORK)/check --tech-lef $(HANDOFF_TECH_LEF) --openroad $(HANDOFF_OPEN_EXE) \
  --readback $(HANDOFF_ROOT)/flow/handoff_readback.tcl --views-sdc $(HANDOFF_WORK)/bwe_views.sdc \
  --logs $(HANDOFF_WORK) --root $(HANDOFF_ROOT) --toml $(HANDOFF_TOML) --signoff $(HANDOFF_SIGNOFF) --core-period $(HANDOFF_CORE_PERIOD) $(if $(HANDOFF_IR_MAPS),--ir-maps) \
  $(if $(HANDOFF_PATTERNS),--patterns-passed $(abspath $(HANDOFF_PATTERNS_PASSED))) \
  $(addprefix --extra ,$(notdir $(HANDOFF_EXTRA))) \
  $(if $(HANDOFF_PATTERNS_MADE_FOR),--patterns-made-for $(abspath $(HANDOFF_PATTERNS_MADE_FOR)))

handoff-check: $(HANDOFF_DIR)/MANIFEST.txt
	$(HANDOFF_CHECK)

handoff-self-test: $(HANDOFF_DIR)/MANIFEST.txt
	$(HANDOFF_CHECK) --self-test
