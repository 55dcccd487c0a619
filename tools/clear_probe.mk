# the clear checks of revision 02's bench with the probe bound into the
# register block, in poppy, on the patched sources

CLEAR_PROBE_SRC ?= build/eco1/src
CLEAR_PROBE_DESIGN ?= eco/design.json
CLEAR_PROBE_WORK ?= build/checks/clear_probe
CLEAR_PROBE_PERIOD ?= 1
CLEAR_PROBE_THREADS ?= 2
FLOW_HOME ?= /opt/orfs/flow

# the clock gates are kit cells
clear_probe_cells := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

clear_probe_rtl := $(shell python3 -c 'import json; print(" ".join(f.split("/")[-1] for f in json.load(open("$(CLEAR_PROBE_DESIGN)"))["files"]))')

# $(1) patched sources, $(2) work folder
define clear_probe_run
	rm -rf $(2)
	mkdir -p $(2)
	printf '%s\n' $(clear_probe_cells) $(abspath $(wildcard tb/macros/*.v)) $(addprefix $(abspath $(1))/rtl/,$(clear_probe_rtl)) \
	  $(abspath eco/clear_probe.sv) $(abspath $(1))/tb/bwe_tb.sv > $(2)/files.f
	status=0; poppy sim -f $(2)/files.f --top bwe_tb --seed 1 --threads $(CLEAR_PROBE_THREADS) \
	  --build-threads $(CLEAR_PROBE_THREADS) +test=errors +clear +clear_probe +period_ns=$(CLEAR_PROBE_PERIOD) \
	  > $(2)/simulator.log 2>&1 || status=$$?; \
	echo "simulator exit $$status" >> $(2)/simulator.log; \
	grep -h "^bench: a clear met\|^ERROR.*clear\|^BENCH" $(2)/simulator.log; \
	test $$status -eq 0 && grep -q "^bench: a clear met" $(2)/simulator.log && \
	  test "$$(grep '^BENCH' $(2)/simulator.log | tail -1)" = "BENCH PASS"
endef

.PHONY: clear-probe clear-probe-self-test

clear-probe:
	$(call clear_probe_run,$(CLEAR_PROBE_SRC),$(CLEAR_PROBE_WORK))

# a copy whose clear acts one cycle late must fail the clear run
clear-probe-self-test:
	rm -rf $(CLEAR_PROBE_WORK)_late && mkdir -p $(CLEAR_PROBE_WORK)_late
	cp -r $(CLEAR_PROBE_SRC)/rtl $(CLEAR_PROBE_SRC)/tb $(CLEAR_PROBE_WORK)_late/
	patch -d $(CLEAR_PROBE_WORK)_late -p1 --fuzz=0 -s < tests/faults/eco1_clear_late.patch
	! $(MAKE) --no-print-directory clear-probe CLEAR_PROBE_SRC=$(CLEAR_PROBE_WORK)_late \
	  CLEAR_PROBE_WORK=$(CLEAR_PROBE_WORK)_late/run
	grep -q "^ERROR.*no clear of count_errors met an event" $(CLEAR_PROBE_WORK)_late/run/simulator.log
	@echo "clear_probe: self-test PASS, a clear one cycle late fails the clear run"
