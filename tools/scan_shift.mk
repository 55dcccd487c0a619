repository := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

SCAN_SHIFT_WORK ?= build/scan/shift
SCAN_THREADS ?= 2

.PHONY: simulate test-design

# specify blocks stay on for the flop delays of the SDF, which must all land;
# timing checks are off
simulate:
	cd $(SCAN_SHIFT_WORK) && poppy sim -f files.f --top scan_shift_tb \
	  --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) \
	  -notimingchecks --seed 1 +sram_collisions_allowed > simulator.log 2>&1; \
	  status=$$?; cat simulator.log; \
	  if grep -q "were not applied" simulator.log; then echo "SDF delays not applied"; exit 1; fi; \
	  exit $$status

# small two-clock design through synthesis, the scan hooks, layout and the shift check
SCAN_TEST_WORK ?= $(repository)/build/scan/test
SCAN_TEST_STAGES ?= 8
asap7_lib := $(FLOW_HOME)/platforms/asap7/lib/NLDM
scan_test_sources := $(repository)/tests/scan/scan_test.v \
  $(addprefix $(repository)/rtl/,bwe_sync.v bwe_reset_sync.v bwe_clock_gate.v)

test-design:
	rm -rf $(SCAN_TEST_WORK)
	mkdir -p $(SCAN_TEST_WORK)
	gatesyn --top scan_test -G STAGES=$(SCAN_TEST_STAGES) --threads $(SCAN_THREADS) --same-polarity \
	  --lib $(asap7_lib)/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
	  --lib $(asap7_lib)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
	  --lib $(asap7_lib)/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz \
	  --lib $(asap7_lib)/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
	  --lib $(asap7_lib)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
	  --dont-use 'DFFHQx4*' --dont-use '*x1p*_ASAP7*' --dont-use '*xp*_ASAP7*' \
	  --sdc $(repository)/tests/scan/scan_test.sdc \
	  -o $(SCAN_TEST_WORK)/scan_test.v $(scan_test_sources) > $(SCAN_TEST_WORK)/synthesis.log 2>&1
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(repository)/tests/scan/config.mk \
	  WORK_HOME=$(SCAN_TEST_WORK)/flow SCAN_TEST_NETLIST=$(SCAN_TEST_WORK)/scan_test.v \
	  SCAN_CHAIN_REPORT=$(SCAN_TEST_WORK)/flow/scan_chains.txt \
	  OPENROAD_EXE=$(shell command -v laypnr) NUM_CORES=$(SCAN_THREADS) finish > $(SCAN_TEST_WORK)/flow.log 2>&1
	python3 $(repository)/signoff/checks/scan_shift.py --top scan_test \
	  --netlist $(SCAN_TEST_WORK)/flow/results/asap7/scan_test/base/6_final.v \
	  --report $(SCAN_TEST_WORK)/flow/scan_chains.txt --work $(SCAN_TEST_WORK)/shift --self-test
