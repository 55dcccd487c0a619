# Each step has a rule ci-step-NAME below.
CI_STEPS = r04-bench r04-flow r05-bench r05-flow

# Every script writes under ./build, so make ci runs each step but the first
# in a copy of the tracked files, with a build folder of its own; the first
# runs in this checkout, where sign-off's lock check can find the locked
# files. The steps share the machine, so each sign-off run of a step gets 3
# cores.
CI_DIR ?= $(or $(TMPDIR),/tmp)/bwe-ci
CI_SIGNOFF_JOBS ?= 3
CI_LOG_LINES ?= 40

.PHONY: ci ci-serial ci-bench ci-flow $(CI_STEPS:%=ci-run-%)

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
.PHONY: ci-step-r04-bench ci-step-r04-flow ci-step-r05-bench ci-step-r05-flow

ci-step-r04-bench:
	$(MAKE) --no-print-directory ci-bench LEVEL=bwe_r04
	signoff lock

ci-step-r04-flow:
	$(MAKE) --no-print-directory ci-flow LEVEL=bwe_r04

ci-step-r05-bench:
	$(MAKE) --no-print-directory ci-bench LEVEL=bwe_1100_r05

ci-step-r05-flow:
	$(MAKE) --no-print-directory ci-flow LEVEL=bwe_1100_r05

# a level's function: its patches and model, sign-off's lock, design, bench,
# coverage and mutant checks on the patched copy, and the clear probe
ci-bench: $(SRAM_VIEWS)
	$(MAKE) --no-print-directory $(LEVEL_REVISION)-model
	signoff run signoff/$(LEVEL).toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
	  --out build/signoff/$(LEVEL)_bench
	$(MAKE) --no-print-directory clear-probe clear-probe-self-test CLEAR_PROBE_WORK=$(CHECKS)/clear_probe \
	  CLEAR_PROBE_PERIOD=$(CORE_PERIOD_NS)

# a level's layout through placement and the own checks that read it; the
# grid-only drop writes its bump map from the level's own floorplan
ci-flow: preflight $(SRAM_VIEWS)
	$(MAKE) --no-print-directory synth-$(LEVEL_VARIANT)
	$(MAKE) --no-print-directory vt-share floorplan-level
	$(MAKE) --no-print-directory ports pnr-$(LEVEL_VARIANT)-ir
	$(MAKE) --no-print-directory equivalence-place
	$(MAKE) --no-print-directory scan scan-capture-short
	$(MAKE) --no-print-directory early checks-self-test
