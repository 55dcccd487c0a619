SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

SIGNOFF_JOBS ?= 8
PLOT_PYTHON ?= /usr/bin/python3
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),/opt/eda/bin/python3)
RESULTS = build/flow/results/asap7/bwe/base
PLACED_NETLIST = $(SYNTH_DIR)/place/bwe_place.v
PLACED_IR = build/flow/ir
SIGNOFF_EARLY = build/signoff/early

# the level that sign-off and the own checks judge: bwe, the routed base with
# its hold ECO, bwe_eco1, revision 02 made by ECO 1 on that database,
# bwe_1100, revision 02 implemented again for a 1.1 GHz core clock, the spare
# base and bwe_eco2 on top of them, or bwe_r04 and bwe_1100_r05, revisions 04
# and 05 each laid out in full at 1.0 GHz and 1.1 GHz
LEVEL ?= bwe
FUNC_SDC = constraints/bwe_func.sdc
CORE_PERIOD_PS = 1000
CORE_PERIOD_NS = 1
SCAN_CHAINS = build/flow/scan_chains.txt
LEVEL_OWN_CHECKS =
ifeq ($(LEVEL),bwe_1100)
FINAL = build/flow/results/asap7/bwe/g1100
LEVEL_DIR = build/bwe_1100
BLOCK_ID = 42574502
SCAN_FAULT_SEED = 4
SCAN_COVERAGE_FAULTS = 12000
FUNC_SDC = constraints/bwe_1100_func.sdc
CORE_PERIOD_PS = 909
CORE_PERIOD_NS = 0.909
SCAN_CHAINS = build/flow/scan_chains_1100.txt
LEVEL_OWN_CHECKS = floorplan-1100 clear-probe clear-probe-self-test
else ifeq ($(LEVEL),bwe_eco1)
FINAL = build/flow/results/asap7/bwe/eco1
LEVEL_DIR = build/bwe_eco1
BLOCK_ID = 42574502
SCAN_ATPG_CELLS = eco1_
LEVEL_OWN_CHECKS = clear-probe clear-probe-self-test
SCAN_FAULT_SEED = 3
SCAN_COVERAGE_FAULTS = 12000
else ifeq ($(LEVEL),bwe_spare)
FINAL = build/flow/results/asap7/bwe/spare
LEVEL_DIR = build/bwe_spare
BLOCK_ID = 42574502
SCAN_ATPG_CELLS = eco1_
SCAN_MADE_FOR = build/flow/results/asap7/bwe/eco1/6_final.v
LEVEL_OWN_CHECKS = clear-probe clear-probe-self-test spare-list spare-patterns
LEVEL_VIEWS = $(abspath $(SPARE_LIST))
SCAN_FAULT_SEED = 5
SCAN_COVERAGE_FAULTS = 12000
else ifeq ($(LEVEL),bwe_eco2)
FINAL = build/flow/results/asap7/bwe/eco2
LEVEL_DIR = build/bwe_eco2
BLOCK_ID = 42574503
SCAN_ATPG_CELLS = $(ECO2_USED_SPARES)
LEVEL_OWN_CHECKS = mask-diff mask-diff-self-test clear-probe clear-probe-self-test
CLEAR_PROBE_SRC = build/eco2/src
LEVEL_VIEWS = $(abspath $(MASK_DIFF))
SCAN_FAULT_SEED = 6
SCAN_COVERAGE_FAULTS = 12000
else ifeq ($(LEVEL),bwe)
FINAL = build/flow/results/asap7/bwe/eco
LEVEL_DIR = build
BLOCK_ID = 42574501
SCAN_FAULT_SEED = 1
SCAN_COVERAGE_FAULTS = 2500
else ifeq ($(LEVEL),bwe_r04)
FINAL = build/flow/results/asap7/bwe/r04s
LEVEL_DIR = build/bwe_r04
LEVEL_VARIANT = r04
LEVEL_REVISION = rev04
RESULTS = build/flow/results/asap7/bwe/r04
PLACED_IR = build/flow/ir_r04
SIGNOFF_EARLY = build/signoff/bwe_r04_early
BLOCK_ID = 42574504
SCAN_FAULT_SEED = 7
SCAN_COVERAGE_FAULTS = 12000
SCAN_CHAINS = build/flow/scan_chains_r04.txt
LEVEL_OWN_CHECKS = floorplan-level clear-probe clear-probe-self-test spare-list lef-compare
SPARE_LIST = $(FINAL)/spare_list.txt
SPARE_PLAN = build/flow/spare_clusters_r04.txt
SPARE_START_DEF = $(RESULTS)/6_final.def
LEVEL_VIEWS = $(abspath $(SPARE_LIST))
CLEAR_PROBE_SRC = build/rev04/src
CLEAR_PROBE_DESIGN = rev04/design.json
SYNTH_DIR = build/r04/synth
SYNTH_DESIGN = rev04/design.json
SYNTH_SDC = $(FUNC_SDC)
SYNTH_DONT_USE = FAx1_ASAP7*
else ifeq ($(LEVEL),bwe_1100_r05)
FINAL = build/flow/results/asap7/bwe/r05
LEVEL_DIR = build/bwe_1100_r05
LEVEL_VARIANT = r05
LEVEL_REVISION = rev05
RESULTS = $(FINAL)
PLACED_IR = build/flow/ir_r05
SIGNOFF_EARLY = build/signoff/bwe_1100_r05_early
BLOCK_ID = 42574505
SCAN_FAULT_SEED = 8
SCAN_COVERAGE_FAULTS = 12000
FUNC_SDC = constraints/bwe_1100_func.sdc
CORE_PERIOD_PS = 909
CORE_PERIOD_NS = 0.909
SCAN_CHAINS = build/flow/scan_chains_r05.txt
LEVEL_OWN_CHECKS = floorplan-level clear-probe clear-probe-self-test lef-compare
CLEAR_PROBE_SRC = build/rev05/src
CLEAR_PROBE_DESIGN = rev05/design.json
SYNTH_DIR = build/r05/synth
SYNTH_DESIGN = rev05/design.json
SYNTH_SDC = $(FUNC_SDC)
SYNTH_DONT_USE = FAx1_ASAP7*
else
$(error LEVEL is bwe, bwe_eco1, bwe_1100, bwe_spare, bwe_eco2, bwe_r04 or bwe_1100_r05)
endif
SCAN_MADE_FOR ?=
EQ_PLACE_ODB = $(RESULTS)/3_place.odb
FINAL_NETLIST = $(FINAL)/6_final.v
CHECKS = $(LEVEL_DIR)/checks
SIGNOFF_OUT = build/signoff/$(LEVEL)

include tools/preflight.mk
include tools/synth.mk
include tools/equivalence.mk
include tools/pnr.mk
include tools/spare.mk
include tools/scan_shift.mk
include tools/fourstate.mk
include tools/scan_capture.mk
include tools/clear_probe.mk
-include tools/handoff.mk

.PHONY: all preflight preflight-self-test model cases views bench eco-sources eco-model eco-bench early ports scan checks-self-test signoff \
  own-checks port-hold port-hold-self-test ir-pictures release scan-patterns scan-capture scan-capture-self-test \
  scan-coverage scan-coverage-self-test scan-capture-short scan-fault-check clean \
  signoff-base signoff-eco1 signoff-eco1-run own-checks-base synth-eco1 release-views eco1-cells-picture \
  scan-coverage-cells synth-1100 signoff-1100-run floorplan-1100 lef-compare clock-report \
  spare-patterns signoff-spare-run signoff-eco2-run spare-list mask-diff mask-diff-self-test \
  eco2-cells-picture spare-cells-picture clock-report-self-test \
  synth-r04 synth-r05 signoff-r04-run signoff-r05-run floorplan-level

all: ci

# every command, kit and package of the build, before its first stage

PREFLIGHT_COMMANDS = make python3 g++ patch rsync signoff openroad yosys verilator klayout $(TOOL_COMMANDS)
SCAN_VENV = build/venv-scan
SCAN_VENV_PACKAGES = python-sat==1.9.dev27
SCAN_PYTHON = $(SCAN_VENV)/bin/python
preflight_run = PREFLIGHT_COMMANDS="$(1)" PLOT_PYTHON="$(2)" FLOW_HOME="$(FLOW_HOME)" \
  SCAN_VENV="$(SCAN_VENV)" SCAN_VENV_PACKAGES="$(SCAN_VENV_PACKAGES)" $(SHELL) flow/preflight.sh

preflight:
	@$(call preflight_run,$(PREFLIGHT_COMMANDS),$(PLOT_PYTHON))

# the check fails on a path without the last command of the list, and on a
# plotting Python without matplotlib
PREFLIGHT_BIN = build/checks/preflight/bin
preflight-self-test:
	rm -rf $(PREFLIGHT_BIN) && mkdir -p $(PREFLIGHT_BIN)
	for command in $(filter-out $(lastword $(PREFLIGHT_COMMANDS)),$(PREFLIGHT_COMMANDS)); do \
	  ln -s "$$(command -v $$command)" $(PREFLIGHT_BIN)/$$command; done
	ln -sf "$$(python3 -c 'import sys; print(sys.executable)')" $(PREFLIGHT_BIN)/python3
	! PATH=$(abspath $(PREFLIGHT_BIN)) $(call preflight_run,$(PREFLIGHT_COMMANDS),$(PLOT_PYTHON)) \
	  > build/checks/preflight/path.log 2>&1
	grep -q '^preflight: missing command $(lastword $(PREFLIGHT_COMMANDS))$$' build/checks/preflight/path.log
	! $(call preflight_run,$(PREFLIGHT_COMMANDS),$(PREFLIGHT_BIN)/python3) > build/checks/preflight/plot.log 2>&1
	grep -q '^preflight: missing the Python module matplotlib' build/checks/preflight/plot.log
	@echo "preflight: self-test PASS, a missing command and a missing module each fail"

# reference model

model:
	python3 model/test_bwe_model.py

cases:
	python3 model/make_cases.py

# ECO 1: the frozen RTL, model and testbench copied and patched under build/,
# written over the last copy only where the content changed
ECO_SRC = build/eco1/src
ECO_PATCHES = eco/rtl.patch eco/model.patch eco/tb.patch

# Each call patches a copy of its own, since the levels of revision 02 may
# call this side by side.
eco-sources:
	set -e; mkdir -p $(dir $(ECO_SRC)); copy=$$(mktemp -d $(ECO_SRC).new.XXXXXX); \
	cp -r rtl tb model $$copy/; \
	for file in $(ECO_PATCHES); do \
	  [ -f $$file ] || { echo "eco: missing $$file"; rm -rf $$copy; exit 1; }; \
	  patch -d $$copy -p1 --fuzz=0 --no-backup-if-mismatch < $$file || { rm -rf $$copy; exit 1; }; done; \
	mkdir -p $(ECO_SRC); \
	rsync -rc --delete $$copy/ $(ECO_SRC)/; \
	rm -rf $$copy

eco-model: eco-sources
	python3 $(ECO_SRC)/model/test_bwe_model.py

eco-bench: eco-sources $(SRAM_VIEWS)
	signoff run signoff/bwe_eco1.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
	  --out build/signoff/eco1_bench

# ECO 2: revision 03's patches applied after revision 02's, in the same way
ECO2_SRC = build/eco2/src
ECO2_PATCHES = $(ECO_PATCHES) eco2/rtl.patch eco2/model.patch eco2/tb.patch

.PHONY: eco2-sources eco2-model eco2-bench synth-eco2

eco2-sources:
	set -e; mkdir -p $(dir $(ECO2_SRC)); copy=$$(mktemp -d $(ECO2_SRC).new.XXXXXX); \
	cp -r rtl tb model $$copy/; \
	for file in $(ECO2_PATCHES); do \
	  [ -f $$file ] || { echo "eco2: missing $$file"; rm -rf $$copy; exit 1; }; \
	  patch -d $$copy -p1 --fuzz=0 --no-backup-if-mismatch < $$file || { rm -rf $$copy; exit 1; }; done; \
	mkdir -p $(ECO2_SRC); \
	rsync -rc --delete $$copy/ $(ECO2_SRC)/; \
	rm -rf $$copy

eco2-model: eco2-sources
	python3 $(ECO2_SRC)/model/test_bwe_model.py

eco2-bench: eco2-sources $(SRAM_VIEWS)
	signoff run signoff/bwe_eco2.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
	  --out build/signoff/eco2_bench

# Revision 04 (1.0 GHz grade) and revision 05 (1.1 GHz grade): the reset
# order of the ingress, on revision 03's and revision 02's RTL
REV04_SRC = build/rev04/src
REV04_PATCHES = $(ECO2_PATCHES) rev04/rtl.patch rev04/tb.patch
REV05_SRC = build/rev05/src
REV05_PATCHES = $(ECO_PATCHES) rev05/rtl.patch rev05/tb.patch

.PHONY: rev04-sources rev05-sources rev04-model rev05-model

rev04-sources rev05-sources: rev%-sources:
	set -e; src=build/rev$*/src; mkdir -p $$(dirname $$src); copy=$$(mktemp -d $$src.new.XXXXXX); \
	cp -r rtl tb model $$copy/; \
	for file in $(REV$*_PATCHES); do \
	  [ -f $$file ] || { echo "rev$*: missing $$file"; rm -rf $$copy; exit 1; }; \
	  patch -d $$copy -p1 --fuzz=0 --no-backup-if-mismatch < $$file || { rm -rf $$copy; exit 1; }; done; \
	mkdir -p $$src; \
	rsync -rc --delete $$copy/ $$src/; \
	rm -rf $$copy

rev04-model: rev04-sources
	python3 $(REV04_SRC)/model/test_bwe_model.py

rev05-model: rev05-sources
	python3 $(REV05_SRC)/model/test_bwe_model.py

# SRAM power views without internal power, for sign-off's power and drop

SRAM_VIEWS = build/views/fakeram_256x64.lib build/views/fakeregfile_128x64.lib

views: $(SRAM_VIEWS)

$(SRAM_VIEWS) &: flow/sram_power_views.py
	python3 flow/sram_power_views.py build/views

# function: testbench, coverage and mutants on the RTL

bench: $(SRAM_VIEWS)
	signoff run signoff/bwe.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/bench

# constraints and taps on the placed design

early: $(RESULTS)/3_place.def $(SRAM_VIEWS)
	signoff run signoff/$(LEVEL).toml -j $(SIGNOFF_JOBS) --early $< --out $(SIGNOFF_EARLY)

# own checks on the placed design

ports: $(RESULTS)/3_place.def
	python3 signoff/checks/port_distance.py --def $<

scan:
	python3 signoff/checks/scan_shift.py --netlist $(PLACED_NETLIST) --report $(SCAN_CHAINS) --top bwe --work $(CHECKS)/scan

# each own check fails on a bad input

checks-self-test: $(RESULTS)/3_place.def
	! python3 signoff/checks/vt_share.py tests/cases/vt_share_bad.v
	python3 signoff/checks/port_distance.py --def $(RESULTS)/3_place.def --self-test $(CHECKS)/port_distance
	python3 signoff/checks/ir_maps.py --self-test --dir $(PLACED_IR) --out $(CHECKS)/ir_maps
	python3 signoff/checks/scan_shift.py --netlist $(PLACED_NETLIST) --report $(SCAN_CHAINS) \
	  --top bwe --work $(CHECKS)/scan_self --self-test
	$(MAKE) --no-print-directory fourstate-self-test FOURSTATE_NETLIST=$(SYNTH_DIR)/$(DESIGN_TOP).v \
	  FOURSTATE_WORK=$(CHECKS)/fourstate FOURSTATE_PLUSARGS=+block_id=$(BLOCK_ID)
	$(PLOT_PYTHON) flow/ir_picture.py --self-test
	$(MAKE) --no-print-directory preflight-self-test

# scan capture, the reset in scan mode and stuck-at coverage, from patterns
# whose expected values come from the netlist with its flops set directly

# The spare base is tested with revision 02's patterns: they are written from
# bwe_eco1's netlist with its settings, so that the levels need not wait for
# each other, and must equal bwe_eco1's file where that exists.
SCAN_PATTERN_NETLIST = $(or $(SCAN_MADE_FOR),$(FINAL_NETLIST))
SCAN_PATTERNS = $(LEVEL_DIR)/scan/patterns/bwe_scan.patterns
SCAN_RANDOM = 1024
SCAN_SEED = 1
SCAN_ATPG_FAULTS = 120000
SCAN_ATPG_LIMIT = 2048
SCAN_SEQUENTIAL = 32
SCAN_SEQUENTIAL_LIMIT = 512
SCAN_COVERAGE_TARGET = 98

# Test generation draws its faults from the order of seed 1 after the first
# 2,500, which are release 1.2's coverage sample, at both levels. The sample of
# revision 02 is drawn with its own seed, so no pattern was chosen from it.
SCAN_ATPG_SEED = 1
SCAN_ATPG_SKIP = 2500
SCAN_MACRO_TESTS = $(LEVEL_DIR)/scan/patterns/macro_tests.txt

scan-patterns: $(SCAN_PATTERNS)

# the patterns are written again when the content of an input or a setting
# changes, whatever the files' times say
SCAN_INPUTS = $(LEVEL_DIR)/scan/patterns/inputs.txt
$(SCAN_INPUTS): FORCE
	mkdir -p $(dir $@)
	{ sha256sum $(SCAN_PATTERN_NETLIST) $(SCAN_CHAINS) flow/scan_patterns.py flow/scan_model.py flow/scan_atpg.py \
	  flow/scan_sequential.py; echo "$(SCAN_RANDOM) $(SCAN_SEED) $(SCAN_ATPG_SEED) $(SCAN_ATPG_SKIP) $(SCAN_ATPG_CELLS) \
	  $(SCAN_ATPG_FAULTS) $(SCAN_ATPG_LIMIT) $(SCAN_SEQUENTIAL) $(SCAN_SEQUENTIAL_LIMIT)"; } > $@.new
	cmp -s $@.new $@ || mv $@.new $@
	rm -f $@.new

$(SCAN_PATTERNS): $(SCAN_INPUTS)
	set -o pipefail; $(SCAN_PYTHON) flow/scan_patterns.py --netlist $(SCAN_PATTERN_NETLIST) --report $(SCAN_CHAINS) --out $@ \
	  --random $(SCAN_RANDOM) --seed $(SCAN_SEED) --fault-seed $(SCAN_ATPG_SEED) \
	  --skip-faults $(SCAN_ATPG_SKIP) --atpg-faults $(SCAN_ATPG_FAULTS) --atpg-limit $(SCAN_ATPG_LIMIT) \
	  $(if $(SCAN_ATPG_CELLS),--atpg-cells $(SCAN_ATPG_CELLS)) \
	  --sequential $(SCAN_SEQUENTIAL) \
	  --sequential-limit $(SCAN_SEQUENTIAL_LIMIT) --macro-tests $(SCAN_MACRO_TESTS) | tee $(dir $@)scan_patterns.log

scan-capture: $(SCAN_PATTERNS)
	python3 signoff/checks/scan_capture.py --netlist $(FINAL_NETLIST) --patterns $(SCAN_PATTERNS) $(if $(SCAN_MADE_FOR),--made-for $(SCAN_MADE_FOR)) --top bwe \
	  --report $(SCAN_CHAINS) --work $(CHECKS)/scan_capture

scan-capture-self-test: $(SCAN_PATTERNS)
	python3 signoff/checks/scan_capture.py --netlist $(FINAL_NETLIST) --patterns $(SCAN_PATTERNS) $(if $(SCAN_MADE_FOR),--made-for $(SCAN_MADE_FOR)) --top bwe \
	  --report $(SCAN_CHAINS) --work $(CHECKS)/scan_capture_self --self-test --macro-tests $(SCAN_MACRO_TESTS)

scan-coverage: $(SCAN_PATTERNS)
	$(SCAN_PYTHON) signoff/checks/scan_coverage.py --netlist $(FINAL_NETLIST) --report $(SCAN_CHAINS) \
	  --patterns $(SCAN_PATTERNS) $(if $(SCAN_MADE_FOR),--made-for $(SCAN_MADE_FOR)) --faults $(SCAN_COVERAGE_FAULTS) --seed $(SCAN_FAULT_SEED) \
	  --target $(SCAN_COVERAGE_TARGET) --out $(CHECKS)/scan_coverage/coverage.txt

# every fault on the cells that an ECO added, at the level that has them
scan-coverage-cells: $(SCAN_PATTERNS)
	$(if $(SCAN_ATPG_CELLS),,@echo "scan-coverage-cells: the level $(LEVEL) names no added cells"; exit 1)
	$(SCAN_PYTHON) signoff/checks/scan_coverage.py --netlist $(FINAL_NETLIST) --report $(SCAN_CHAINS) \
	  --patterns $(SCAN_PATTERNS) $(if $(SCAN_MADE_FOR),--made-for $(SCAN_MADE_FOR)) --cells $(SCAN_ATPG_CELLS) --list 50 \
	  --target $(SCAN_COVERAGE_TARGET) --out $(CHECKS)/scan_coverage_cells/coverage.txt

scan-coverage-self-test: $(SCAN_PATTERNS)
	$(SCAN_PYTHON) signoff/checks/scan_coverage.py --netlist $(FINAL_NETLIST) --report $(SCAN_CHAINS) \
	  --patterns $(SCAN_PATTERNS) $(if $(SCAN_MADE_FOR),--made-for $(SCAN_MADE_FOR)) --faults 500 --seed $(SCAN_FAULT_SEED) \
	  --target $(SCAN_COVERAGE_TARGET) --out $(CHECKS)/scan_coverage_self/coverage.txt --self-test

# faults of the coverage sample planted in netlist copies: detected ones must
# fail at the pattern that the fault simulator names, undetectable ones never
scan-fault-check: $(SCAN_PATTERNS)
	$(SCAN_PYTHON) signoff/checks/scan_fault_check.py --netlist $(FINAL_NETLIST) --report $(SCAN_CHAINS) \
	  --patterns $(SCAN_PATTERNS) --faults $(SCAN_COVERAGE_FAULTS) --seed $(SCAN_FAULT_SEED) \
	  --work $(CHECKS)/scan_fault_check
	$(SCAN_PYTHON) signoff/checks/scan_fault_check.py --netlist $(FINAL_NETLIST) --report $(SCAN_CHAINS) \
	  --patterns $(SCAN_PATTERNS) --faults $(SCAN_COVERAGE_FAULTS) --seed $(SCAN_FAULT_SEED) \
	  --work $(CHECKS)/scan_fault_check_self --self-test

# a few patterns a domain on the placed netlist, for the landing checks
SCAN_SHORT = $(LEVEL_DIR)/scan/patterns/bwe_place.patterns
SCAN_SHORT_MACRO_TESTS = $(LEVEL_DIR)/scan/patterns/bwe_place_macro_tests.txt
scan-capture-short:
	mkdir -p $(dir $(SCAN_SHORT))
	$(SCAN_PYTHON) flow/scan_patterns.py --netlist $(PLACED_NETLIST) --report $(SCAN_CHAINS) --out $(SCAN_SHORT) \
	  --random 8 --seed $(SCAN_SEED) --sequential 1 --macro-tests $(SCAN_SHORT_MACRO_TESTS)
	python3 signoff/checks/scan_capture.py --netlist $(PLACED_NETLIST) --patterns $(SCAN_SHORT) --top bwe \
	  --report $(SCAN_CHAINS) --work $(CHECKS)/scan_capture_short
	python3 signoff/checks/scan_capture.py --netlist $(PLACED_NETLIST) --patterns $(SCAN_SHORT) --top bwe \
	  --report $(SCAN_CHAINS) --work $(CHECKS)/scan_capture_short_self --self-test \
	  --macro-tests $(SCAN_SHORT_MACRO_TESTS)

include ci.mk

# every check on the routed design of both levels, from a clean build

# Each level is built from its own synthesis to GDS, so the two run side by
# side, their layouts on 6 cores each. Two sign-offs at a time is the most
# that the machine's 47 GB allows: a third in its fault runs ran it out of
# memory. Preflight runs first, once, since it may create the scan venv.
signoff: preflight $(SRAM_VIEWS)
	$(MAKE) --no-print-directory -j 2 signoff-r04-run signoff-r05-run

# the base's own checks and the whole of ECO 1 run side by side once the base
# is signed off
signoff-base: preflight $(SRAM_VIEWS) synth pnr-eco pnr-route-picture
	signoff run signoff/bwe.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/bwe

own-checks-base:
	$(MAKE) --no-print-directory own-checks LEVEL=bwe

# ECO 1: the patched RTL synthesized for the equivalence check, and the ECO
# script on the base's final database
synth-eco1: eco-sources
	$(MAKE) --no-print-directory synth SYNTH_DIR=build/eco1/synth SYNTH_DESIGN=eco/design.json

# revision 03 synthesized, the reference of ECO 2's equivalence check
synth-eco2: eco2-sources
	$(MAKE) --no-print-directory synth SYNTH_DIR=build/eco2/synth SYNTH_DESIGN=eco2/design.json

signoff-eco1: pnr-eco
	$(MAKE) --no-print-directory signoff-eco1-run

# one step after the other, since make signoff runs this beside the base's checks with -j 2
signoff-eco1-run:
	$(MAKE) --no-print-directory preflight $(SRAM_VIEWS)
	$(MAKE) --no-print-directory synth-eco1
	$(MAKE) --no-print-directory pnr-eco1
	$(MAKE) --no-print-directory pnr-eco1-picture eco1-cells-picture
	signoff run signoff/bwe_eco1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/bwe_eco1
	$(MAKE) --no-print-directory own-checks LEVEL=bwe_eco1

# The 1.1 GHz grade: revision 02 synthesized for its clock, with the full
# adder cell barred, and laid out again in the same outline
G1100_SYNTH = build/g1100/synth
synth-1100: eco-sources
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(G1100_SYNTH) SYNTH_DESIGN=design_1100.json \
	  SYNTH_SDC=constraints/bwe_1100_func.sdc SYNTH_DONT_USE='FAx1_ASAP7*'

# revision 04 at 1.0 GHz and revision 05 at 1.1 GHz, synthesized like the grade
synth-r04: rev04-sources
	$(MAKE) --no-print-directory synth SYNTH_DIR=build/r04/synth SYNTH_DESIGN=rev04/design.json \
	  SYNTH_SDC=constraints/bwe_func.sdc SYNTH_DONT_USE='FAx1_ASAP7*'

synth-r05: rev05-sources
	$(MAKE) --no-print-directory synth SYNTH_DIR=build/r05/synth SYNTH_DESIGN=rev05/design.json \
	  SYNTH_SDC=constraints/bwe_1100_func.sdc SYNTH_DONT_USE='FAx1_ASAP7*'

signoff-1100-run:
	$(MAKE) --no-print-directory preflight $(SRAM_VIEWS)
	$(MAKE) --no-print-directory synth-1100
	$(MAKE) --no-print-directory pnr-1100-finish
	$(MAKE) --no-print-directory pnr-1100-route-picture
	signoff run signoff/bwe_1100.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/bwe_1100
	$(MAKE) --no-print-directory own-checks LEVEL=bwe_1100

# revision 04 at 1.0 GHz and revision 05 at 1.1 GHz, each laid out in full
signoff-r04-run:
	$(MAKE) --no-print-directory preflight $(SRAM_VIEWS)
	$(MAKE) --no-print-directory synth-r04
	$(MAKE) --no-print-directory pnr-r04-finish
	$(MAKE) --no-print-directory pnr-r04-spare
	$(MAKE) --no-print-directory pnr-r04-spare-picture spare-cells-picture LEVEL=bwe_r04
	signoff run signoff/bwe_r04.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/bwe_r04
	$(MAKE) --no-print-directory own-checks LEVEL=bwe_r04

signoff-r05-run:
	$(MAKE) --no-print-directory preflight $(SRAM_VIEWS)
	$(MAKE) --no-print-directory synth-r05
	$(MAKE) --no-print-directory pnr-r05-finish
	$(MAKE) --no-print-directory pnr-r05-route-picture
	signoff run signoff/bwe_1100_r05.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/bwe_1100_r05
	$(MAKE) --no-print-directory own-checks LEVEL=bwe_1100_r05

# The spare base: spare cells added to revision 02's routed database at
# 1.0 GHz, with the function unchanged
signoff-spare-run:
	$(MAKE) --no-print-directory preflight $(SRAM_VIEWS)
	$(MAKE) --no-print-directory synth-eco1
	$(MAKE) --no-print-directory pnr-spare
	$(MAKE) --no-print-directory pnr-spare-picture spare-cells-picture
	signoff run signoff/bwe_spare.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/bwe_spare
	$(MAKE) --no-print-directory own-checks LEVEL=bwe_spare

# ECO 2: revision 03 in metal on the spare base; the patched RTL is
# synthesized for the equivalence check
signoff-eco2-run:
	$(MAKE) --no-print-directory preflight $(SRAM_VIEWS)
	$(MAKE) --no-print-directory synth-eco2
	$(MAKE) --no-print-directory pnr-eco2
	$(MAKE) --no-print-directory pnr-eco2-picture eco2-cells-picture
	signoff run signoff/bwe_eco2.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/bwe_eco2
	$(MAKE) --no-print-directory own-checks LEVEL=bwe_eco2

# the spare base's patterns against bwe_eco1's, where those were written; the
# spare base's file is a prerequisite, since the own checks' make may run its
# goals side by side under a parent make's jobs
spare-patterns: $(SCAN_PATTERNS)
	if [ -f build/bwe_eco1/scan/patterns/bwe_scan.patterns ]; then \
	  cmp build/bwe_eco1/scan/patterns/bwe_scan.patterns $(SCAN_PATTERNS) && \
	  echo "spare-patterns: the spare base's patterns equal revision 02's"; \
	else echo "spare-patterns: bwe_eco1 has no patterns yet, nothing compared"; fi

# the spare list of the hand-off, checked against the cluster plan
SPARE_LIST ?= build/flow/results/asap7/bwe/spare/spare_list.txt
SPARE_PLAN ?= flow/spare_clusters.txt
SPARE_START_DEF ?= build/flow/results/asap7/bwe/eco1/6_final.def
spare-list:
	python3 signoff/checks/spare_list.py --list $(SPARE_LIST) --plan $(SPARE_PLAN) \
	  --def $(FINAL)/6_final.def --start-def $(SPARE_START_DEF)
	python3 signoff/checks/spare_list.py --list $(SPARE_LIST) --plan $(SPARE_PLAN) \
	  --def $(FINAL)/6_final.def --start-def $(SPARE_START_DEF) --self-test

# the cluster whose spares ECO 2 used (flow/eco2.tcl prints it); every fault
# on its cells is a target of revision 03's patterns
ECO2_USED_SPARES = spare_49_

# the masks that ECO 2 changed: a layer-by-layer XOR against the spare base
MASK_DIFF = build/bwe_eco2/changed_masks.txt
mask-diff:
	mkdir -p $(dir $(MASK_DIFF))
	$(KLAYOUT_PYTHON) signoff/checks/mask_diff.py --start build/flow/results/asap7/bwe/spare/6_final.gds \
	  --changed build/flow/results/asap7/bwe/eco2/6_final.gds --out $(MASK_DIFF) --threads 4

mask-diff-self-test:
	$(KLAYOUT_PYTHON) signoff/checks/mask_diff.py --start build/flow/results/asap7/bwe/spare/6_final.gds \
	  --self-test --threads 4

# every spare of the block, and those that ECO 2 used
eco2-cells-picture:
	mkdir -p build/bwe_eco2
	$(PLOT_PYTHON) flow/spare_picture.py --def build/flow/results/asap7/bwe/eco2/6_final.def \
	  --start-def build/flow/results/asap7/bwe/spare/6_final.def $(addprefix --lef ,$(ECO1_LEFS) $(SRAM_LEFS)) \
	  --out build/bwe_eco2/spare_cells.png

# the grade's placed design against the floorplan and scan targets of its settings
G1100_PLACED = build/flow/results/asap7/bwe/g1100/3_place.def
floorplan-1100:
	$(MAKE) --no-print-directory pnr-1100-place-def
	python3 signoff/checks/check_floorplan.py --def $(G1100_PLACED) --config flow/config_1100.mk --pins flow/pin_order.txt
	python3 signoff/checks/check_floorplan.py --def $(G1100_PLACED) --config flow/config_1100.mk --pins flow/pin_order.txt \
	  --self-test

# the same at a level laid out in full, against its own settings
floorplan-level:
	$(MAKE) --no-print-directory pnr-$(LEVEL_VARIANT)-place-def
	python3 signoff/checks/check_floorplan.py --def $(RESULTS)/3_place.def --config flow/config_$(LEVEL_VARIANT).mk \
	  --pins flow/pin_order.txt
	python3 signoff/checks/check_floorplan.py --def $(RESULTS)/3_place.def --config flow/config_$(LEVEL_VARIANT).mk \
	  --pins flow/pin_order.txt --self-test

# The grade's abstract must equal release 1.3's in size, pins, layers and
# rectangles; the reference (signoff/reference) must have its checksum.
RELEASE_LEF = signoff/reference/bwe_release_1_3.lef
RELEASE_LEF_SHA256 = 7643cf025d3246e152d70f84e98cf9aca665a8b3302b12ea49dfe57b943b7a2b
LEVEL_LEF = $(LEVEL_DIR)/handoff/bwe.lef
lef-compare:
	$(MAKE) --no-print-directory $(abspath $(LEVEL_LEF)) HANDOFF_FINAL=$(abspath $(FINAL)) \
	  HANDOFF_DIR=$(abspath $(dir $(LEVEL_LEF)))
	python3 signoff/checks/lef_compare.py --reference $(RELEASE_LEF) --reference-sha256 $(RELEASE_LEF_SHA256) \
	  --lef $(LEVEL_LEF)
	python3 signoff/checks/lef_compare.py --reference $(RELEASE_LEF) --lef $(LEVEL_LEF) --self-test

# both levels with the release bars, then their hand-off views
release:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release
	$(MAKE) --no-print-directory release-views LEVEL=bwe_r04
	$(MAKE) --no-print-directory release-views LEVEL=bwe_1100_r05

# the added cells among their neighbours
ECO1_LEFS = $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef)
SRAM_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
eco1-cells-picture:
	mkdir -p build/bwe_eco1
	$(PLOT_PYTHON) flow/eco_picture.py --def build/flow/results/asap7/bwe/eco1/6_final.def \
	  $(addprefix --lef ,$(ECO1_LEFS)) --prefix eco1_ --out build/bwe_eco1/eco1_cells.png

# the spares over the whole block, macros included, and the cluster at the
# parser's centre among its neighbours
SPARE_LEFS = $(ECO1_LEFS) $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,fakeram_256x64.lef fakeregfile_128x64.lef)
spare-cells-picture:
	mkdir -p $(LEVEL_DIR)
	$(PLOT_PYTHON) flow/eco_picture.py --def $(FINAL)/6_final.def \
	  $(addprefix --lef ,$(SPARE_LEFS)) --prefix spare_ --out $(LEVEL_DIR)/spare_cells.png

release-views:
	$(MAKE) --no-print-directory handoff handoff-self-test HANDOFF_FINAL=$(abspath $(FINAL)) HANDOFF_SIGNOFF=$(abspath $(SIGNOFF_OUT)) \
	  HANDOFF_TOML=$(abspath signoff/$(LEVEL).toml) HANDOFF_DIR=$(abspath $(LEVEL_DIR)/handoff) \
	  HANDOFF_FUNC_SDC=$(abspath $(FUNC_SDC)) HANDOFF_CORE_PERIOD=$(CORE_PERIOD_PS) \
	  HANDOFF_IR_MAPS="$(LEVEL_DIR)/ir_pictures/ir_vdd.png $(LEVEL_DIR)/ir_pictures/ir_vss.png" \
	  HANDOFF_PATTERNS=$(SCAN_PATTERNS) HANDOFF_PATTERNS_PASSED=$(CHECKS)/scan_capture/passed.txt \
	  HANDOFF_EXTRA="$(LEVEL_VIEWS)" HANDOFF_PATTERNS_MADE_FOR=$(SCAN_MADE_FOR)

own-checks:
	python3 signoff/checks/vt_share.py --top bwe $(FINAL_NETLIST)
	python3 signoff/checks/port_distance.py --def $(FINAL)/6_final.def
	python3 signoff/checks/scan_shift.py --netlist $(FINAL_NETLIST) --report $(SCAN_CHAINS) \
	  --top bwe --work $(CHECKS)/scan_final
	$(MAKE) --no-print-directory fourstate FOURSTATE_NETLIST=$(FINAL_NETLIST) FOURSTATE_SCAN=1 \
	  FOURSTATE_WORK=$(CHECKS)/fourstate FOURSTATE_PLUSARGS=+block_id=$(BLOCK_ID)
	$(MAKE) --no-print-directory clock-report clock-report-self-test
	python3 signoff/checks/ir_maps.py --dir $(SIGNOFF_OUT)/ir --out $(LEVEL_DIR)/ir_maps
	$(MAKE) --no-print-directory port-hold port-hold-self-test ir-pictures
	$(MAKE) --no-print-directory -j1 scan-patterns scan-capture scan-capture-self-test scan-coverage \
	  scan-coverage-self-test $(if $(SCAN_ATPG_CELLS),scan-coverage-cells) $(LEVEL_OWN_CHECKS) \
	  CLEAR_PROBE_WORK=$(CHECKS)/clear_probe CLEAR_PROBE_PERIOD=$(CORE_PERIOD_NS)

# The clock report fails a clock with no sinks, and a register whose clock
# pin was moved onto a live data net (a spare flop's, where the level has
# spares): the spare flops' exemption covers a tied clock pin only.
clock-report-self-test:
	mkdir -p $(CHECKS)/clock
	CLOCK_DEF=$(FINAL)/6_final.def CLOCK_SPEF=$(SIGNOFF_OUT)/parasitics/SS.spef CLOCK_SDC=$(abspath $(FUNC_SDC)) \
	  CLOCK_CORNER=SS CLOCK_SELF_TEST=1 openroad -no_splash -threads 4 -exit signoff/checks/clock_report.tcl \
	  > $(CHECKS)/clock_self_test.log 2>&1 || { tail -5 $(CHECKS)/clock_self_test.log; exit 1; }
	grep "^clock_report: self-test" $(CHECKS)/clock_self_test.log
	grep -q "^clock_report: self-test PASS" $(CHECKS)/clock_self_test.log

# clock insertion, skew and slew at each corner in each mode
clock-report:
	mkdir -p $(CHECKS)/clock
	for corner in SS TT FF; do for mode in func shift; do \
	  sdc=$(abspath $(FUNC_SDC)); [ $$mode = shift ] && sdc=$(abspath constraints/bwe_shift.sdc); \
	  CLOCK_DEF=$(FINAL)/6_final.def CLOCK_SPEF=$(SIGNOFF_OUT)/parasitics/$$corner.spef CLOCK_SDC=$$sdc \
	  CLOCK_CORNER=$$corner CLOCK_TABLE=$(CHECKS)/clock/$$corner-$$mode.txt \
	  openroad -no_splash -threads 8 -exit signoff/checks/clock_report.tcl > $(CHECKS)/clock_$$corner-$$mode.log 2>&1 \
	  || { tail -5 $(CHECKS)/clock_$$corner-$$mode.log; exit 1; }; \
	  grep -h "^clock_report:\|^core_clk\|^fh_clk" $(CHECKS)/clock_$$corner-$$mode.log; done; done

# hold from every data input, with an ideal driver and with the specification's,
# at each corner in each mode, one session each

PORT_HOLD_DIR = $(CHECKS)/port_hold
PORT_HOLD_SPEF = $(SIGNOFF_OUT)/parasitics
PORT_HOLD_CASES = $(foreach corner,SS TT FF,$(foreach mode,func shift,$(foreach drive,ideal driver,$(corner)-$(mode)-$(drive))))
port_hold_run = HOLD_DEF=$(abspath $(FINAL)/6_final.def) HOLD_FUNC_SDC=$(abspath $(FUNC_SDC)) \
  HOLD_SPEF=$(abspath $(PORT_HOLD_SPEF))/$(1).spef HOLD_CORNER=$(1) HOLD_MODE=$(2) HOLD_DRIVE=$(3) \
  openroad -no_splash -threads 4 -exit $(abspath signoff/checks/port_hold.tcl)

port-hold:
	mkdir -p $(PORT_HOLD_DIR)
	$(MAKE) --no-print-directory -j 3 $(PORT_HOLD_CASES:%=$(PORT_HOLD_DIR)/%.log)
	grep -h 'worst' $(PORT_HOLD_CASES:%=$(PORT_HOLD_DIR)/%.log)

$(PORT_HOLD_DIR)/%.log: FORCE
	cd $(PORT_HOLD_DIR) && $(call port_hold_run,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),$(word 3,$(subst -, ,$*))) \
	  > $(notdir $@).tmp 2>&1 || { tail -3 $(notdir $@).tmp; exit 1; }
	mv $(PORT_HOLD_DIR)/$(notdir $@).tmp $@

# the check fails once a hold uncertainty of 300 ps is asked for
port-hold-self-test:
	mkdir -p $(PORT_HOLD_DIR)
	cd $(PORT_HOLD_DIR) && ! HOLD_UNCERTAINTY=300 $(call port_hold_run,SS,func,driver) > self_test.log 2>&1
	grep -q '^port_hold: FAIL, SS func driver: [0-9]* inputs miss hold' $(PORT_HOLD_DIR)/self_test.log

# maps of the static drop for chip integration, from sign-off's IR run
ir-pictures:
	$(PLOT_PYTHON) flow/ir_picture.py --self-test
	$(PLOT_PYTHON) flow/ir_picture.py --ir-dir $(SIGNOFF_OUT)/ir --def $(FINAL)/6_final.def \
	  --bumps signoff/bwe_bumps.toml --out-dir $(LEVEL_DIR)/ir_pictures --supply 0.7

FORCE:

clean:
	rm -rf build/synth build/flow build/signoff build/checks build/handoff build/views
