# Vt-recovery ECO, flow variant eco on the closed database of variant base

VT_ECO_MAKEFILE := $(abspath $(lastword $(MAKEFILE_LIST)))
SHELL := /bin/bash
FLOW_ROOT ?= $(abspath $(dir $(VT_ECO_MAKEFILE))/..)
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
FLOW_WORK ?= $(FLOW_ROOT)/build/flow
# The thread count of the flow (flow/flow.mk), at which the runs repeat
FLOW_THREADS ?= 8
OPENROAD_RUN ?= openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit

VT_ECO_BASE = $(FLOW_WORK)/results/asap7/dru/base
VT_ECO_RESULTS = $(FLOW_WORK)/results/asap7/dru/eco
VT_ECO_LOGS = $(FLOW_WORK)/logs/asap7/dru/eco
VT_ECO_REPORTS = $(FLOW_WORK)/reports/asap7/dru/eco
VT_ECO_VIEWS = $(FLOW_WORK)/views/eco

# Sign-off reports of both databases, added to the leakage report when given
VT_SIGNOFF_CLOSED ?=
VT_SIGNOFF_ECO ?=

.PHONY: vt-eco vt-eco-stage vt-eco-report

VT_ECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(FLOW_ROOT)/flow/dru/config.mk \
	WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=eco \
	NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)'

# The ECO, then the final report, GDS and scan chains of the variant by the
# closed design's own steps. The ECO's database takes the place of the stock
# fill stage's copy.
vt-eco: vt-eco-stage
	cp $(VT_ECO_RESULTS)/5_4_eco.odb $(VT_ECO_RESULTS)/6_1_fill.odb
	$(VT_ECO_ORFS) do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(VT_ECO_ORFS) do-gds
	$(MAKE) --no-print-directory -f $(FLOW_ROOT)/flow/flow.mk FLOW_VARIANT=eco scan-chains

# The fill and final steps copy the routed stage's constraints
vt-eco-stage: | $(VT_ECO_BASE)/6_final.gds
	mkdir -p $(VT_ECO_RESULTS) $(VT_ECO_LOGS) $(VT_ECO_REPORTS)
	cp $(VT_ECO_BASE)/5_route.sdc $(VT_ECO_RESULTS)/5_route.sdc
	set -o pipefail; DRU_ROOT=$(FLOW_ROOT) DRU_BASE_RESULTS=$(VT_ECO_BASE) DRU_ECO_RESULTS=$(VT_ECO_RESULTS) \
		DRU_ECO_REPORTS=$(VT_ECO_REPORTS) $(OPENROAD_RUN) $(FLOW_ROOT)/flow/dru/vt_eco.tcl \
		| tee $(VT_ECO_LOGS)/5_4_vt_eco.log | grep -v "STA-1111\|STA-1140\|STA-1212"

# Vt mix and TT leakage of both databases, the ECO's held to the RVT floor,
# and the hand-off report of the two
vt-eco-report:
	@for file in $(VT_ECO_BASE)/6_final.odb $(VT_ECO_RESULTS)/6_final.odb $(VT_ECO_REPORTS)/vt_eco_timing.tsv; do \
		if [ ! -f $$file ]; then echo "vt-eco-report: $$file is missing, run make vt-eco first" >&2; exit 1; fi; \
	done
	mkdir -p $(VT_ECO_VIEWS)
	set -o pipefail; DRU_ODB=$(VT_ECO_BASE)/6_final.odb $(OPENROAD_RUN) $(FLOW_ROOT)/scripts/vt_leakage.tcl \
		| tee $(VT_ECO_REPORTS)/vt_leakage_closed.log | grep -v "STA-1111\|STA-1140\|STA-1212"
	set -o pipefail; DRU_RVT_MIN=30 DRU_ODB=$(VT_ECO_RESULTS)/6_final.odb $(OPENROAD_RUN) $(FLOW_ROOT)/scripts/vt_leakage.tcl \
		| tee $(VT_ECO_REPORTS)/vt_leakage_eco.log | grep -v "STA-1111\|STA-1140\|STA-1212"
	python3 $(FLOW_ROOT)/scripts/vt_report.py --closed $(VT_ECO_REPORTS)/vt_leakage_closed.log \
		--eco $(VT_ECO_REPORTS)/vt_leakage_eco.log --timing $(VT_ECO_REPORTS)/vt_eco_timing.tsv \
		$(if $(VT_SIGNOFF_CLOSED),--signoff-closed $(VT_SIGNOFF_CLOSED)) \
		$(if $(VT_SIGNOFF_ECO),--signoff-eco $(VT_SIGNOFF_ECO)) \
		--out $(VT_ECO_VIEWS)/dru_vt_leakage.rst
