# Scan shift simulation of the stitched netlist

SHELL := /bin/bash
PYTHON ?= python3

SCAN_DIR := build/scan
SCAN_RESULTS := build/flow/results/asap7/dru/base
SCAN_THREADS ?= 4

# The database named by DRU_ODB, or with none named the closed design's
# newest database written after the chains are stitched
SCAN_STITCHED := $(addprefix $(SCAN_RESULTS)/,6_final.odb 5_3_fillcell.odb 5_2_route.odb 5_1_grt.odb 4_cts.odb)
SCAN_SOURCE = $(if $(DRU_ODB),--odb $(DRU_ODB),--newest-of $(SCAN_STITCHED))

.PHONY: scan-shift scan-shift-bad scan-shift-missing

# Every chain shifts a pattern from scan_in[n] to scan_out[n]
scan-shift:
	@mkdir -p $(SCAN_DIR)
	@$(PYTHON) scripts/scan_shift.py $(SCAN_SOURCE) --work $(SCAN_DIR)/current --threads $(SCAN_THREADS) \
		2>&1 | tee $(SCAN_DIR)/current.log; status=$${PIPESTATUS[0]}; last=$$(tail -n 1 $(SCAN_DIR)/current.log); \
	if [ $$status -ne 0 ] || ! [[ "$$last" =~ ^[1-9][0-9]*\ passed,\ 0\ failed$$ ]]; then \
		echo "SCAN-SHIFT FAIL"; exit 1; \
	fi
	@echo "SCAN-SHIFT PASS"

# The same check must fail on a copy of the netlist with one scan input moved
# from chain 3 to the middle of chain 4
scan-shift-bad:
	@rm -rf $(SCAN_DIR)/bad
	@mkdir -p $(SCAN_DIR)/bad
	@$(PYTHON) scripts/scan_shift.py $(SCAN_SOURCE) --work $(SCAN_DIR)/bad/source --prepare-only \
		|| { echo "scan-shift-bad: could not write the netlist"; exit 1; }
	@$(PYTHON) tests/scan/break_chain.py --netlist $(SCAN_DIR)/bad/source/netlist.v \
		--cells $(SCAN_DIR)/bad/source/cells.v --out $(SCAN_DIR)/bad/broken.v --chain 3 --other 4 \
		|| { echo "scan-shift-bad: could not break the chain"; exit 1; }
	@$(PYTHON) scripts/scan_shift.py --netlist $(SCAN_DIR)/bad/broken.v --work $(SCAN_DIR)/bad/run \
		--threads $(SCAN_THREADS) 2>&1 | tee $(SCAN_DIR)/bad/run.log; \
	status=$${PIPESTATUS[0]}; last=$$(tail -n 1 $(SCAN_DIR)/bad/run.log); \
	if [ $$status -eq 0 ] || [ "$$last" != "7 passed, 1 failed" ] \
		|| ! grep -q '^chain 3 failed' $(SCAN_DIR)/bad/run.log \
		|| ! grep -q '^| chain 3: .*FAIL$$' $(SCAN_DIR)/bad/run.log; then \
		echo "SCAN-SHIFT-BAD FAIL: the broken chain was not caught"; exit 1; \
	fi
	@echo "SCAN-SHIFT-BAD PASS: the broken chain was caught by the trace and the simulation"

# The check must fail when the database it is given does not exist, even
# beside a stitched database of the closed design (here a stand-in file)
scan-shift-missing:
	@rm -rf $(SCAN_DIR)/missing
	@mkdir -p $(SCAN_DIR)/missing/base
	@echo "stand-in" > $(SCAN_DIR)/missing/base/4_cts.odb
	@if $(MAKE) --no-print-directory scan-shift SCAN_RESULTS=$(SCAN_DIR)/missing/base \
		DRU_ODB=$(SCAN_DIR)/missing/eco/6_final.odb > $(SCAN_DIR)/missing.log 2>&1; then \
		echo "SCAN-SHIFT-MISSING FAIL: the check passed on a database that does not exist"; exit 1; \
	fi
	@grep -q '^scan-shift: no database $(SCAN_DIR)/missing/eco/6_final.odb$$' $(SCAN_DIR)/missing.log \
		|| { echo "SCAN-SHIFT-MISSING FAIL: the check failed for another reason"; cat $(SCAN_DIR)/missing.log; exit 1; }
	@echo "SCAN-SHIFT-MISSING PASS: the missing database was refused"
