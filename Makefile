# JUNEDA-DRU build

SHELL := /bin/bash
PYTHON ?= python3
THREADS ?= 8

.PHONY: all cases sim ci check signoff-ci spare-report-placed early clean help picture vt-mix vt-mix-bad signoff

all: place

help:
	@echo "make cases      regenerate tests/cases from the reference model"
	@echo "make sim        run every bench run in Verilator"
	@echo "make synth | floorplan | place"
	@echo "make ci         what CI runs: sign-off of the sources and bench, the flow through global placement, early checks"

# test inputs from the reference model
cases:
	$(PYTHON) model/gen_cases.py

-include tb/sim.mk
-include flow/flow.mk
-include flow/views.mk
-include flow/vt_eco.mk
-include tests/fourstate/fourstate.mk
-include tests/scan/scan.mk
-include tests/copies/copies.mk

# Sign-off of the sources and the bench. The goals wait for make signoff,
# because the outline's die-area goal is measured on the routed database.
signoff-ci:
	signoff run signoff/dru.toml --only lock,design,bench,coverage,mutants

CI_STEPS = signoff-ci ci-place early check-floorplan check-floorplan-bad check-place-bad hold-report-bad spare-report-placed spare-report-bad four-state four-state-bad scan-shift-missing case-mutants sim-lanes8

# The spare stage's report on the globally placed database
spare-report-placed:
	$(MAKE) --no-print-directory spare-report SPARE_ODB=$(PLACED)

ci: $(CI_STEPS)
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

clean:
	rm -rf build/*

# layout picture of a database, for the README; PICTURE_ARGS='--spares 25'
# marks the spare clusters and their reach
PICTURE_ODB ?= build/flow/results/asap7/dru/base/3_place.odb
PICTURE_PNG ?= doc/images/placed.png
PICTURE_ARGS ?=

picture:
	mkdir -p build/picture
	DRU_ODB=$(PICTURE_ODB) DRU_DUMP=build/picture/layout.tsv openroad -no_init -no_splash -exit scripts/layout_dump.tcl
	$${PYTHON_EXE:-python3} scripts/layout_picture.py --dump build/picture/layout.tsv --out $(PICTURE_PNG) $(PICTURE_ARGS)

# Vt mix and standard-cell leakage at TT of a database
VT_ODB ?= build/flow/results/asap7/dru/base/6_final.odb

vt-mix:
	DRU_ODB=$(VT_ODB) openroad -no_init -no_splash -exit scripts/vt_leakage.tcl

# The mix check must refuse the closed design against the ECO's RVT floor
vt-mix-bad:
	! DRU_RVT_MIN=30 DRU_ODB=$(VT_ODB) openroad -no_init -no_splash -exit scripts/vt_leakage.tcl > build/vt-mix-bad.log 2>&1
	grep "^FAIL RVT .* is under 30.0%" build/vt-mix-bad.log

# Full sign-off: the closed layout and its Vt-recovery ECO from a clean
# checkout, the command on both and the project's own checks
SIGNOFF_VARIANT ?= base
SIGNOFF_RESULTS = build/flow/results/asap7/dru/$(SIGNOFF_VARIANT)
ECO_RESULTS = build/flow/results/asap7/dru/eco

# Every step runs, and the target fails at the end if any of them failed.
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_ARGS ?=
SIGNOFF_MAKE = $(MAKE) --no-print-directory

signoff: gds
	failed=0; \
	signoff run signoff/dru.toml -D flow=$(SIGNOFF_VARIANT) -j $(THREADS) $(SIGNOFF_ARGS) || failed=$$((failed + 1)); \
	$(SIGNOFF_MAKE) scan-shift DRU_ODB=$(SIGNOFF_RESULTS)/6_final.odb || failed=$$((failed + 1)); \
	$(SIGNOFF_MAKE) four-state || failed=$$((failed + 1)); \
	$(SIGNOFF_MAKE) vt-mix VT_ODB=$(SIGNOFF_RESULTS)/6_final.odb || failed=$$((failed + 1)); \
	$(SIGNOFF_MAKE) check-floorplan PLACED=$(SIGNOFF_RESULTS)/6_final.odb || failed=$$((failed + 1)); \
	$(SIGNOFF_MAKE) vt-eco || failed=$$((failed + 1)); \
	signoff run signoff/dru_eco.toml -j $(THREADS) $(SIGNOFF_ARGS) || failed=$$((failed + 1)); \
	$(SIGNOFF_MAKE) scan-shift DRU_ODB=$(ECO_RESULTS)/6_final.odb || failed=$$((failed + 1)); \
	$(SIGNOFF_MAKE) check-floorplan PLACED=$(ECO_RESULTS)/6_final.odb || failed=$$((failed + 1)); \
	$(SIGNOFF_MAKE) vt-eco-report VT_SIGNOFF_CLOSED=build/signoff/dru/report.json \
		VT_SIGNOFF_ECO=build/signoff/dru-eco/report.json || failed=$$((failed + 1)); \
	$(SIGNOFF_MAKE) views || failed=$$((failed + 1)); \
	$(SIGNOFF_MAKE) hold-report || failed=$$((failed + 1)); \
	$(SIGNOFF_MAKE) spare-report SPARE_ODB=$(SIGNOFF_RESULTS)/6_final.odb || failed=$$((failed + 1)); \
	$(SIGNOFF_MAKE) spare-report SPARE_ODB=$(ECO_RESULTS)/6_final.odb FLOW_VARIANT=eco || failed=$$((failed + 1)); \
	echo "signoff: $$failed of 14 steps failed"; \
	test $$failed -eq 0
