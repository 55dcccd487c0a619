SCAN_CAPTURE_WORK ?= build/scan/capture
SCAN_CAPTURE_THREADS ?= 4

.PHONY: simulate-capture

# the flop delays sit in the run-time model copies, so specify blocks and timing
# checks are off; the register file may see a read and a write of one word
# while the chains shift
simulate-capture:
	cd $(SCAN_CAPTURE_WORK) && poppy sim -f files.f --top scan_capture_tb \
	  --threads $(SCAN_CAPTURE_THREADS) --build-threads $(SCAN_CAPTURE_THREADS) \
	  -nospecify -notimingchecks --seed 1 +sram_collisions_allowed > simulator.log 2>&1; \
	  status=$$?; cat simulator.log; exit $$status
