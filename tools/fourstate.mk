# four-state netlist simulation from X, in poppy

FLOW_HOME ?= /opt/orfs/flow
FOURSTATE_NETLIST ?= build/synth/bwe.v
# 1 for a netlist with scan chains, whose scan_out is then not held to 0
FOURSTATE_SCAN ?= 0
FOURSTATE_WORK ?= build/checks/fourstate
FOURSTATE_THREADS ?= 2
FOURSTATE_SEED ?= 1
# more plusargs of the bench, such as +block_id=HEX
FOURSTATE_PLUSARGS ?=

fourstate_cells := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
fourstate_models := $(addprefix $(fourstate_cells)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
fourstate_bench := $(abspath signoff/checks/fourstate_tb.sv)
fourstate_macros := $(abspath $(wildcard tb/macros/*.v))

# The kit ships models of the RVT cells only.  The LVT and SLVT cells have the
# same function, so renamed copies are made in the work folder.
# $(1) netlist, $(2) work folder, $(3) extra plusargs
define fourstate_run
	rm -rf $(2)
	mkdir -p $(2)/cells
	for model in $(fourstate_models); do \
	  for vt in L SL; do \
	    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_'$$vt'/g' $$model > $(2)/cells/$$vt.$$(basename $$model) || exit 1; \
	  done; \
	done
	printf '%s\n' $(fourstate_models) $(abspath $(2))/cells/*.v $(fourstate_macros) $(abspath $(1)) $(fourstate_bench) > $(2)/files.f
	cd $(2) && status=0 && \
	  { poppy sim -f files.f --top fourstate_tb -nospecify --seed $(FOURSTATE_SEED) \
	      --threads $(FOURSTATE_THREADS) --build-threads $(FOURSTATE_THREADS) $(3) > simulator.log 2>&1 || status=$$?; } && \
	  if grep -q "^fourstate:" simulator.log; then grep -h "^fourstate:" simulator.log | head -40; else tail -20 simulator.log; fi; \
	  echo "simulator exit $$status" >> simulator.log; \
	  test $$status -eq 0 && grep -q "^fourstate: PASS" simulator.log
endef

.PHONY: fourstate fourstate-self-test

fourstate: $(FOURSTATE_NETLIST)
	$(call fourstate_run,$(FOURSTATE_NETLIST),$(FOURSTATE_WORK),$(if $(filter 1,$(FOURSTATE_SCAN)),+scan_chains) $(FOURSTATE_PLUSARGS))

# the same netlist with core_rst_n cut off inside, which must fail
fourstate-self-test: $(FOURSTATE_NETLIST)
	mkdir -p $(FOURSTATE_WORK)-cut
	sed 's/(core_rst_n)/(fourstate_cut)/g' $(FOURSTATE_NETLIST) > $(FOURSTATE_WORK)-cut/bwe_cut.v
	grep -q "(fourstate_cut)" $(FOURSTATE_WORK)-cut/bwe_cut.v
	if $(MAKE) --no-print-directory -f tools/fourstate.mk fourstate FOURSTATE_NETLIST=$(FOURSTATE_WORK)-cut/bwe_cut.v \
	    FOURSTATE_WORK=$(FOURSTATE_WORK)-cut/run FOURSTATE_SCAN=$(FOURSTATE_SCAN) \
	    FOURSTATE_PLUSARGS="$(FOURSTATE_PLUSARGS)"; then \
	  echo "fourstate self-test: FAIL, a netlist without core reset passed"; exit 1; \
	fi
	grep -q "^fourstate: error.* is X" $(FOURSTATE_WORK)-cut/run/simulator.log || \
	  { echo "fourstate self-test: FAIL, the cut netlist failed for another reason"; exit 1; }
	echo "fourstate self-test: PASS, the netlist without core reset failed on X"
