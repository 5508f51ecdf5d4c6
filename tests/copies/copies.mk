# Bench runs on modified copies of the RTL

# Deliberate bugs that the cases must catch

CASE_MUTANT_DIR := build/case-mutants

# patch name, bench run, segments in which its first error must lie
CASE_MUTANTS := \
	zero_test:err_config:7,8,9 \
	no_bank_hold:err_config:10,11,12 \
	read_inverted:err_config:13

.PHONY: case-mutants sim-lanes8

# Apply each patch in tests/cases to a copy of rtl/, and pass only if the run
# fails and its first error lies in the segments written for that rule.
# Judge the segment by the last case loaded before the first error, because
# the watchdog's error names the run but not the segment that stalled.
case-mutants:
	@for entry in $(CASE_MUTANTS); do \
		IFS=: read -r name run segments <<< "$$entry"; \
		pattern="$${run}_($${segments//,/|})"; \
		dir=$(CASE_MUTANT_DIR)/$$name; \
		echo "case mutant $$name: $$run must fail first in segment $$segments"; \
		rm -rf $$dir; mkdir -p $$dir; cp -r rtl $$dir/; \
		patch -s -p1 --forward --fuzz=0 --no-backup-if-mismatch -d $$dir < tests/cases/mutant_$$name.patch \
			|| { echo "CASE-MUTANTS FAIL: mutant_$$name.patch does not apply"; exit 1; }; \
		files=$$(for file in $(SIM_RTL); do printf '%s ' $$dir/$$file; done); \
		if $(MAKE) --no-print-directory sim SIM_DIR=$$dir/sim TEST=$$run SIM_RTL="$$files" 2> /dev/null; then \
			echo "CASE-MUTANTS FAIL: $$run passed with mutant $$name"; exit 1; \
		fi; \
		first=$$(grep -m1 '^ERROR' $$dir/sim/logs/$$run.log); \
		current=$$(awk '/^case /{name = $$2} /^ERROR/{sub(/:$$/, "", name); print name; exit}' $$dir/sim/logs/$$run.log); \
		echo "first error, in case $$current: $$first"; \
		[[ "$$current" =~ ^$$pattern$$ ]] \
			|| { echo "CASE-MUTANTS FAIL: mutant $$name was not caught first in segment $$segments"; exit 1; }; \
	done
	@echo "CASE-MUTANTS PASS: every deliberate bug was caught in its own segments"

# Every bench run with eight blend lanes, the block's other configuration
LANES8_DIR := build/lanes8

sim-lanes8:
	@rm -rf $(LANES8_DIR); mkdir -p $(LANES8_DIR); cp -r rtl $(LANES8_DIR)/
	@sed -i 's/^  localparam int LANES = 4;$$/  localparam int LANES = 8;/' $(LANES8_DIR)/rtl/dru_pkg.sv
	@grep -q '^  localparam int LANES = 8;$$' $(LANES8_DIR)/rtl/dru_pkg.sv \
		|| { echo "SIM-LANES8 FAIL: LANES could not be set to 8"; exit 1; }
	@$(MAKE) --no-print-directory sim SIM_DIR=$(LANES8_DIR)/sim SIM_RTL="$(addprefix $(LANES8_DIR)/,$(SIM_RTL))"
	@grep -q '^FIGURE lanes 8$$' $(LANES8_DIR)/sim/logs/workload.log \
		|| { echo "SIM-LANES8 FAIL: the workload run did not report 8 lanes"; exit 1; }
	@echo "SIM-LANES8 PASS"
