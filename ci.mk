# Each step has a rule ci-step-NAME below.
CI_STEPS = base-bench base-flow eco1 g1100 spare eco2

# Every script writes under ./build, so make ci runs each step but the first
# in a copy of the tracked files, with a build folder of its own; the first
# runs in this checkout, where sign-off's lock check can find the locked
# files. The steps share the machine, so each sign-off run of a step gets 3
# cores.
CI_DIR ?= $(or $(TMPDIR),/tmp)/bwe-ci
CI_SIGNOFF_JOBS ?= 3
CI_LOG_LINES ?= 40

.PHONY: ci ci-serial eco-ci ci-1100 $(CI_STEPS:%=ci-run-%)

ci:
	rm -rf $(CI_DIR)
	mkdir -p $(CI_DIR)
	$(MAKE) --no-print-directory -j $(words $(CI_STEPS)) $(CI_STEPS:%=ci-run-%)
	@failed=0; \
	for step in $(CI_STEPS); do \
	  if ! read status seconds < $(CI_DIR)/$$step.status; then \
	    echo "ci: $$step FAIL, no status written"; failed=$$((failed + 1)); \
	  elif [ "$$status" = 0 ]; then \
	    echo "ci: $$step PASS in $$seconds s"; \
	  else \
	    echo "ci: $$step FAIL (exit $$status) in $$seconds s, last lines of $(CI_DIR)/$$step.log:"; \
	    tail -n $(CI_LOG_LINES) $(CI_DIR)/$$step.log | sed 's/^/  /'; failed=$$((failed + 1)); \
	  fi; \
	done; \
	if [ $$failed -gt 0 ]; then echo "ci: FAIL, $$failed of $(words $(CI_STEPS)) steps failed"; exit 1; fi; \
	echo "ci: PASS, $(words $(CI_STEPS)) steps"

# The status file holds the step's exit status and wall time. A step that
# cannot be copied or started fails like one whose checks fail. The step's
# make gets none of this make's flags or jobs, as if it were started by hand.
$(CI_STEPS:%=ci-run-%): ci-run-%:
	@echo "ci: $* started in $(CI_DIR)/$*"
	@start=$$(date +%s); status=0; \
	if [ $* = $(firstword $(CI_STEPS)) ]; then tree=$(CURDIR); else tree=$(CI_DIR)/$*; fi; \
	{ set -o pipefail; if [ $$tree != $(CURDIR) ]; then mkdir $$tree && \
	  git ls-files -z | tar --null -T - -cf - | tar -xf - -C $$tree; fi && \
	  MAKEFLAGS= $(MAKE) --no-print-directory -j1 -C $$tree ci-step-$* SIGNOFF_JOBS=$(CI_SIGNOFF_JOBS); } \
	  > $(CI_DIR)/$*.log 2>&1 || status=$$?; \
	echo "$$status $$(( $$(date +%s) - start ))" > $(CI_DIR)/$*.status; \
	echo "ci: $* finished, exit $$status"

# the same steps one after another in this tree
ci-serial: $(CI_STEPS:%=ci-step-%)

# steps

# The steps are named as phony one by one: names taken from CI_STEPS would let
# a step without a rule pass.
.PHONY: ci-step-base-bench ci-step-base-flow ci-step-eco1 ci-step-g1100 ci-step-spare ci-step-eco2

ci-step-base-bench: bench
	signoff lock

ci-step-base-flow: preflight model synth vt-share pnr-place pnr-place-def pnr-check ports pnr-ir equivalence-place scan \
  scan-capture-short early checks-self-test

ci-step-eco1: eco-ci

# The spare base has revision 02's bench, which the step eco1 runs, so only
# lock, design and the constraints on revision 02's synthesized netlist here.
ci-step-spare: eco-sources $(SRAM_VIEWS)
	signoff run signoff/bwe_spare.toml -j $(SIGNOFF_JOBS) --only lock,design --out build/signoff/spare_ci
	$(MAKE) --no-print-directory synth-eco1
	signoff run signoff/bwe_spare.toml -j $(SIGNOFF_JOBS) --early build/eco1/synth/bwe.v --out build/signoff/spare_early

# ECO 2 at landing: revision 03's patches apply, its model, design and bench
# pass, and the constraints hold on its synthesized netlist
ci-step-eco2: eco2-model $(SRAM_VIEWS)
	signoff run signoff/bwe_eco2.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/eco2_ci
	$(MAKE) --no-print-directory synth-eco2
	signoff run signoff/bwe_eco2.toml -j $(SIGNOFF_JOBS) --early build/eco2/synth/bwe.v --out build/signoff/eco2_early

# The grade's grid-only drop reads the bump map, which is written from the
# base's floorplan, so the base is synthesized and floorplanned first.
ci-step-g1100: synth pnr-floorplan pnr-bumps ci-1100

# ECO 1 at landing: the patches apply, the patched model, design and bench
# pass, and the constraints hold on the synthesized netlist of revision 02
eco-ci: eco-model $(SRAM_VIEWS)
	signoff run signoff/bwe_eco1.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/eco1_ci
	$(MAKE) --no-print-directory clear-probe clear-probe-self-test
	$(MAKE) --no-print-directory synth-eco1
	signoff run signoff/bwe_eco1.toml -j $(SIGNOFF_JOBS) --early build/eco1/synth/bwe.v --out build/signoff/eco1_early

# The 1.1 GHz grade at landing: its bench is revision 02's, which eco-ci runs,
# so only lock and design here; then the flow through placement, the
# floorplan check and the constraints on the placed design.
ci-1100: eco-sources $(SRAM_VIEWS)
	signoff run signoff/bwe_1100.toml -j $(SIGNOFF_JOBS) --only lock,design --out build/signoff/g1100_ci
	$(MAKE) --no-print-directory synth-1100
	$(MAKE) --no-print-directory pnr-1100-place-def
	$(MAKE) --no-print-directory floorplan-1100 pnr-1100-ir
	signoff run signoff/bwe_1100.toml -j $(SIGNOFF_JOBS) --early build/flow/results/asap7/bwe/g1100/3_place.def \
	  --out build/signoff/g1100_early
