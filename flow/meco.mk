# Metal-only ECO of release 1.3, flow variant meco on release 1.2's hand-off

MECO_MAKEFILE := $(abspath $(lastword $(MAKEFILE_LIST)))
SHELL := /bin/bash
FLOW_ROOT ?= $(abspath $(dir $(MECO_MAKEFILE))/..)
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
FLOW_WORK ?= $(FLOW_ROOT)/build/flow
FLOW_THREADS ?= 8
OPENROAD_RUN ?= openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit

MECO_BASE = $(FLOW_WORK)/results/asap7/dru/eco
MECO_RESULTS = $(FLOW_WORK)/results/asap7/dru/meco
MECO_LOGS = $(FLOW_WORK)/logs/asap7/dru/meco
MECO_REPORTS = $(FLOW_WORK)/reports/asap7/dru/meco

# The patch's new wires stay on these layers
MECO_LAYERS ?= M2-M4

# Checksum of release 1.2's hand-off DEF, written by run R17
MECO_BASE_DEF_MD5 = 18641def431530a74a3d3e2771356d03

MECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(FLOW_ROOT)/flow/dru/config.mk \
	WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=meco \
	NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)'

MECO_RTL = $(addprefix $(FLOW_ROOT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))'))

.PHONY: meco-paths meco-keepouts meco meco-synth meco-compare meco-patch meco-verify meco-route meco-splice meco-base-check

# Patched RTL through the flow's own synthesis; its netlist is the
# configuration's files.synth
meco-synth: meco-cases
	$(MECO_ORFS) VERILOG_FILES='$(MECO_RTL)' synth

# Registers whose next state the patch changes, proved on both netlists
meco-compare: | $(MECO_RESULTS)/1_2_yosys.v
	python3 $(FLOW_ROOT)/scripts/meco_compare.py --base $(FLOW_WORK)/results/asap7/dru/base/1_2_yosys.v \
		--patched $(MECO_RESULTS)/1_2_yosys.v --scope u_config --lib-dir $(FLOW_HOME)/platforms/asap7/lib/NLDM \
		--macros fakeram7_256x256 fakeram_256x64 fakeram7_256x32 \
		--work $(FLOW_WORK)/meco_compare --out $(MECO_RESULTS)/meco_changed.tsv

$(MECO_RESULTS)/1_2_yosys.v:
	$(MAKE) --no-print-directory meco-synth

# The base must be release 1.2's hand-off exactly
meco-base-check:
	@sum=$$(md5sum < $(MECO_BASE)/6_final.def | cut -d' ' -f1); \
	echo "base DEF $(MECO_BASE)/6_final.def: md5 $$sum, release 1.2 $(MECO_BASE_DEF_MD5)"; \
	[ "$$sum" = "$(MECO_BASE_DEF_MD5)" ] || { echo "meco-base-check: the base is not release 1.2's hand-off"; exit 1; }

# Rewire spare cells on the hand-off's database
meco-patch: meco-compare
	mkdir -p $(MECO_RESULTS) $(MECO_LOGS) $(MECO_REPORTS)
	set -o pipefail; DRU_BASE_ODB=$(MECO_BASE)/6_final.odb DRU_MECO_RESULTS=$(MECO_RESULTS) \
		DRU_MECO_CHANGED=$(MECO_RESULTS)/meco_changed.tsv DRU_SPARE_REACH=$(call config_value,DRU_SPARE_REACH) \
		$(OPENROAD_RUN) $(FLOW_ROOT)/flow/dru/meco.tcl | grep -v '^\[INFO ODB' | tee $(MECO_LOGS)/5_6_meco_patch.log

# The patched database must have the patched synthesis's next states
meco-verify: meco-patch
	python3 $(FLOW_ROOT)/scripts/meco_compare.py --base $(MECO_RESULTS)/1_2_yosys.v \
		--patched $(MECO_RESULTS)/5_6_meco_patch.v --scope u_config --lib-dir $(FLOW_HOME)/platforms/asap7/lib/NLDM \
		--macros fakeram7_256x256 fakeram_256x64 fakeram7_256x32 --tie-low scan_en --expect-equal \
		--work $(FLOW_WORK)/meco_verify --out $(MECO_RESULTS)/meco_verify.tsv

# Keep-outs at the corner-spacing markers of the earlier routes, made by
# scripts/meco_keepouts.tcl from sign-off's routing list
MECO_KEEPOUTS ?= $(FLOW_ROOT)/flow/dru/meco_keepouts.txt

# Route the changed nets with every other wire held, then splice them back
meco-route: meco-verify
	DRU_MECO_LAYERS=$(MECO_LAYERS) DRU_MECO_KEEPOUTS=$(MECO_KEEPOUTS) $(MECO_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/dru/meco_route.tcl RUN_LOG_NAME_STEM=5_6_meco_route

meco-splice: meco-route
	$(MECO_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/dru/meco_splice.tcl RUN_LOG_NAME_STEM=5_6_meco_splice

# The spliced database takes the place of the stock fill stage's copy; the
# final report, GDS and scan chains come from the closed design's own steps
meco: meco-base-check meco-splice
	cp $(MECO_BASE)/5_route.sdc $(MECO_RESULTS)/5_route.sdc
	cp $(MECO_RESULTS)/5_6_meco.odb $(MECO_RESULTS)/6_1_fill.odb
	$(MECO_ORFS) do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(MECO_ORFS) do-gds
	$(MAKE) --no-print-directory -f $(FLOW_ROOT)/flow/flow.mk FLOW_VARIANT=meco scan-chains

# Paths through the used spares, one corner a session: setup at slow, hold
# at fast, on the patch's final database and extracted parasitics
meco-paths:
	set -o pipefail; for corner in slow fast; do \
		DRU_CORNER=$$corner DRU_ROOT=$(FLOW_ROOT) DRU_ODB=$(MECO_RESULTS)/6_final.odb DRU_SPEF=$(MECO_RESULTS)/6_final.spef \
			$(OPENROAD_RUN) $(FLOW_ROOT)/scripts/meco_paths.tcl | tee $(MECO_REPORTS)/meco_paths_$$corner.log || exit 1; \
	done

# Keep-outs from sign-off's routing check of a spliced trial database, added
# to those of the earlier rounds (a generated file, committed)
MECO_KEEPOUT_ROUTING ?= $(FLOW_ROOT)/build/signoff/dru-meco/routing

meco-keepouts:
	DRU_ODB=$(MECO_RESULTS)/6_final.odb DRU_SIGNOFF_ROUTING=$(MECO_KEEPOUT_ROUTING) \
		DRU_PATCH_NETS=$(MECO_RESULTS)/meco_nets.txt DRU_KEEPOUTS_IN=$(MECO_KEEPOUTS) DRU_KEEPOUTS_OUT=$(MECO_KEEPOUTS) \
		$(OPENROAD_RUN) $(FLOW_ROOT)/scripts/meco_keepouts.tcl
