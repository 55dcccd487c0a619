SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

SIGNOFF_JOBS ?= 8

include tools/synth.mk
include tools/eqcheck.mk
include tools/pnr.mk
include tools/scan_shift.mk
include tools/fourstate.mk

.PHONY: all model cases bench early place-check ci signoff clean

all: ci

# reference model

model:
	python3 model/test_bwe_model.py

cases:
	python3 model/make_cases.py

# function: testbench, mutants and coverage on the RTL

bench:
	signoff run signoff/bwe.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants --out build/signoff/bench

# constraints and taps on the placed design

early: $(PNR_RESULTS)/3_place.def
	signoff run signoff/bwe.toml -j $(SIGNOFF_JOBS) --early $< --out build/signoff/early

place-check: pnr-check

# the landing's checks: model, bench, flow through placement, equivalence, early sign-off

ci: model bench synth vt-share pnr-place pnr-place-def place-check eqcheck-place early

# every check on the routed design

signoff: pnr-finish
	signoff run signoff/bwe.toml -j $(SIGNOFF_JOBS) --out build/signoff/bwe

clean:
	rm -rf build/synth build/flow build/signoff
