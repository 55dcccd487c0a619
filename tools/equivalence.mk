# equivalence of a gate netlist with the RTL, by eqcheck against gatesyn's reference
# EQ_SCAN=1 for a netlist with scan chains: scan_en is held at 0 and scan_out is left out

ifeq ($(filter tools/synth.mk,$(MAKEFILE_LIST)),)
include tools/synth.mk
endif

EQ_NETLIST ?= $(SYNTH_DIR)/$(DESIGN_TOP).v
EQ_HINTS ?= $(SYNTH_DIR)/stages
EQ_DIR ?= $(SYNTH_DIR)/eq
EQ_SCAN ?= 0
EQ_CLOCKS ?= core_clk fh_clk
EQ_IGNORED ?=
EQ_GOLDEN_X ?= free
EQ_BUDGET ?= 3600
EQ_THREADS ?= 4

EQ_SCAN_REF = $(if $(filter 1,$(EQ_SCAN)),--remove-port scan_out)
EQ_SCAN_JOB = $(if $(filter 1,$(EQ_SCAN)),--constant scan_en=0 --remove-port scan_out)

.PHONY: equivalence

equivalence: $(EQ_NETLIST)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	gatesyn ref --top $(DESIGN_TOP) $(addprefix --lib ,$(SYNTH_LIBS)) $(EQ_SCAN_REF) \
	    -o $(EQ_DIR)/in/ref.v --findings $(EQ_DIR)/in/ref.findings $(DESIGN_FILES) > $(EQ_DIR)/ref.log 2>&1 \
	    || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	python3 tools/eqcheck_job.py --dir $(EQ_DIR) --top $(DESIGN_TOP) --netlist $(EQ_NETLIST) \
	    $(addprefix --lib ,$(SYNTH_LIBS)) $(addprefix --clock ,$(EQ_CLOCKS)) $(EQ_SCAN_JOB) \
	    $(if $(EQ_HINTS),--hints $(EQ_HINTS)) $(addprefix --ignore-cell ,$(EQ_IGNORED)) \
	    --golden-x $(EQ_GOLDEN_X) --budget $(EQ_BUDGET) --threads $(EQ_THREADS)
	cd "$$(realpath $(EQ_DIR))" && start=$$(date +%s) && status=0 && \
	    { eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$$?; } && \
	    echo "eqcheck exit $$status after $$(( $$(date +%s) - start )) s" | tee time.txt && \
	    grep -h "Verdict" eqcheck.out | tail -1 && test $$status -eq 0

# the placed design, which CI proves; physical cells carry no function and are dropped
EQ_PLACE_ODB ?= build/flow/results/asap7/bwe/base/3_place.odb
EQ_PLACE_DIR ?= $(SYNTH_DIR)/place
EQ_PHYSICAL ?= TAPCELL_ASAP7_75t_* FILLER*_ASAP7_75t_* DECAP*_ASAP7_75t_*

.PHONY: equivalence-place

equivalence-place: $(EQ_PLACE_ODB)
	mkdir -p $(EQ_PLACE_DIR)
	echo 'read_db $$::env(EQ_ODB); write_verilog $$::env(EQ_NETLIST)' > $(EQ_PLACE_DIR)/write_netlist.tcl
	EQ_ODB=$< EQ_NETLIST=$(EQ_PLACE_DIR)/$(DESIGN_TOP)_place.v laypnr -exit $(EQ_PLACE_DIR)/write_netlist.tcl \
	    > $(EQ_PLACE_DIR)/write_netlist.log 2>&1 || { cat $(EQ_PLACE_DIR)/write_netlist.log; exit 1; }
	$(MAKE) --no-print-directory -f tools/equivalence.mk equivalence EQ_NETLIST=$(EQ_PLACE_DIR)/$(DESIGN_TOP)_place.v \
	    EQ_DIR=$(EQ_PLACE_DIR)/eq EQ_SCAN=1 EQ_IGNORED="$(EQ_PHYSICAL)" SYNTH_DIR=$(SYNTH_DIR) SYNTH_DESIGN=$(SYNTH_DESIGN)
