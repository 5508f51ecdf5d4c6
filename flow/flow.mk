# Flow targets, on top of OpenROAD-flow-scripts

FLOW_MAKEFILE := $(abspath $(lastword $(MAKEFILE_LIST)))
FLOW_ROOT := $(abspath $(dir $(FLOW_MAKEFILE))/..)
SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
FLOW_WORK ?= $(FLOW_ROOT)/build/flow
FLOW_VARIANT ?= base
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/dru/$(FLOW_VARIANT)
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/dru/$(FLOW_VARIANT)

# Pin the thread count so that placement, repair and routing repeat exactly.
# The recorded runs use 8 threads, and so does the release.
FLOW_THREADS ?= 8

# The platform sets DONT_USE_CELLS after the design settings, so the list goes
# on the command line. DFFHQx4 has no scan twin, and RVT is there only for the
# clock gates and the port driver.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(FLOW_ROOT)/flow/dru/config.mk \
	WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)'

OPENROAD_RUN = openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit

.PHONY: synth floorplan place cts route eco eco-swap gds scan-chains hold-report hold-report-bad spare-report spare-report-bad layout-pictures ci-place check-place check-place-bad early check-floorplan check-floorplan-bad flow-clean

synth:
	$(ORFS) synth
	DRU_ODB=$(FLOW_RESULTS)/1_synth.odb $(OPENROAD_RUN) $(FLOW_ROOT)/flow/dru/report.tcl

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place
	set -o pipefail; DRU_ROOT=$(FLOW_ROOT) DRU_ODB=$(FLOW_RESULTS)/3_place.odb DRU_SDC=$(FLOW_RESULTS)/3_place.sdc \
		$(OPENROAD_RUN) $(FLOW_ROOT)/flow/dru/report.tcl | tee $(FLOW_LOGS)/3_place_report.log

# Each later stage starts again from the saved database of the stage before,
# which is built first only when it is missing
$(FLOW_RESULTS)/3_place.odb:
	$(MAKE) -f $(FLOW_MAKEFILE) place

cts: | $(FLOW_RESULTS)/3_place.odb
	$(ORFS) do-cts
	set -o pipefail; DRU_ROOT=$(FLOW_ROOT) DRU_ODB=$(FLOW_RESULTS)/4_cts.odb DRU_SDC=$(FLOW_RESULTS)/4_cts.sdc \
		$(OPENROAD_RUN) $(FLOW_ROOT)/flow/dru/report.tcl | tee $(FLOW_LOGS)/4_cts_report.log

$(FLOW_RESULTS)/4_cts.odb:
	$(MAKE) -f $(FLOW_MAKEFILE) cts

route: | $(FLOW_RESULTS)/4_cts.odb
	$(ORFS) do-route

$(FLOW_RESULTS)/5_route.odb:
	$(MAKE) -f $(FLOW_MAKEFILE) route

# Repair the routed database on its extracted wires and route it again, then
# close what the new routes moved by threshold-voltage swaps alone
eco: | $(FLOW_RESULTS)/5_route.odb
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/dru/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	$(MAKE) -f $(FLOW_MAKEFILE) eco-swap

$(FLOW_RESULTS)/5_4_eco.odb:
	$(MAKE) -f $(FLOW_MAKEFILE) eco

eco-swap: | $(FLOW_RESULTS)/5_4_eco.odb
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/dru/eco_swap.tcl RUN_LOG_NAME_STEM=5_5_eco_swap

$(FLOW_RESULTS)/5_5_eco_swap.odb:
	$(MAKE) -f $(FLOW_MAKEFILE) eco-swap

# The swap stage's database takes the place of the stock fill stage's copy
gds: | $(FLOW_RESULTS)/5_5_eco_swap.odb
	cp $(FLOW_RESULTS)/5_5_eco_swap.odb $(FLOW_RESULTS)/6_1_fill.odb
	$(ORFS) do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(ORFS) do-gds
	$(MAKE) -f $(FLOW_MAKEFILE) scan-chains SCAN_ODB=$(FLOW_RESULTS)/6_final.odb

# Scan chains as stitched, traced from the database for the shift simulation
SCAN_ODB ?= $(FLOW_RESULTS)/6_final.odb
scan-chains:
	DRU_ODB=$(SCAN_ODB) DRU_CHAINS=$(FLOW_RESULTS)/scan_chains.json \
		$(OPENROAD_RUN) $(FLOW_ROOT)/flow/dru/scan_chains.tcl

# Hold buffers and scan hops after each stage that repairs hold, and in the
# final database
HOLD_STAGES = 4_cts 5_1_grt 5_4_eco 6_final
hold-report:
	set -o pipefail; for stage in $(HOLD_STAGES); do \
		DRU_ODB=$(FLOW_RESULTS)/$$stage.odb $(OPENROAD_RUN) $(FLOW_ROOT)/scripts/hold_report.tcl \
			| grep -v '^\[INFO ODB' | tee $(FLOW_WORK)/hold_report_$(FLOW_VARIANT)_$$stage.log || exit 1; \
	done

# The report must refuse a database whose chains are not stitched yet
hold-report-bad:
	! DRU_ODB=$(PLACED) $(OPENROAD_RUN) $(FLOW_ROOT)/scripts/hold_report.tcl > $(FLOW_WORK)/hold-report-bad.log 2>&1
	grep "FLW-0984" $(FLOW_WORK)/hold-report-bad.log

# Spare cells of a database by kind and cluster, and their reach from every
# register, with the settings of the spare stage
SPARE_ODB ?= $(FLOW_RESULTS)/6_final.odb
config_value = $(shell sed -n 's/^export $(1) = //p' $(FLOW_ROOT)/flow/dru/config.mk)
SPARE_RUN = DRU_SPARE_REACH=$(call config_value,DRU_SPARE_REACH) DRU_SPARE_EDGE=$(call config_value,DRU_SPARE_EDGE) \
	MACRO_PLACE_HALO='$(call config_value,MACRO_PLACE_HALO)' $(OPENROAD_RUN) $(FLOW_ROOT)/scripts/spare_report.tcl
spare-report:
	mkdir -p $(FLOW_WORK)
	set -o pipefail; DRU_ODB=$(SPARE_ODB) DRU_SPARE_GLOBAL=$(if $(findstring place_gp,$(notdir $(SPARE_ODB))),1,0) \
		$(SPARE_RUN) | grep -v '^\[INFO ODB' \
		| tee $(FLOW_WORK)/spare_report_$(FLOW_VARIANT)_$(basename $(notdir $(SPARE_ODB))).log

# The report must refuse a removed cluster, an untied input, a spare free for
# repair and one in a macro's halo
spare-report-bad:
	DRU_ODB=$(PLACED) DRU_BROKEN_ODB=$(FLOW_WORK)/spare-broken.odb $(OPENROAD_RUN) $(FLOW_ROOT)/tests/cases/spare_broken.tcl
	! DRU_ODB=$(FLOW_WORK)/spare-broken.odb DRU_SPARE_GLOBAL=$(if $(findstring place_gp,$(notdir $(PLACED))),1,0) \
		$(SPARE_RUN) > $(FLOW_WORK)/spare-report-bad.log 2>&1
	grep "^FAIL spare_[0-9]*_NAND2x1_0/A is not tied by a tie cell of its cluster" $(FLOW_WORK)/spare-report-bad.log
	grep "^FAIL spare_[0-9]*_NAND2x1_1 is not dont_touch" $(FLOW_WORK)/spare-report-bad.log
	grep "^FAIL spare_[0-9]*_NAND2x1_2 lies in the halo of " $(FLOW_WORK)/spare-report-bad.log
	grep "^FAIL register .* um from the nearest cluster, over 25 um" $(FLOW_WORK)/spare-report-bad.log

# Pictures of the placed and the routed layout
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
PICTURE_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,fakeram7_256x256 fakeram_256x64 fakeram7_256x32,$(PLATFORM_DIR)/lef/$(macro).lef)
PICTURE = DRU_LEFS='$(PICTURE_LEFS)' DRU_LAYER_PROPERTIES=$(PLATFORM_DIR)/KLayout/asap7.lyp \
	klayout -zz -r $(FLOW_ROOT)/flow/dru/picture.py

layout-pictures: | $(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/6_final.gds
	DRU_ODB=$(FLOW_RESULTS)/3_place.odb DRU_DEF=$(FLOW_WORK)/3_place.def $(OPENROAD_RUN) $(FLOW_ROOT)/flow/dru/write_def.tcl
	DRU_LAYOUT=$(FLOW_WORK)/3_place.def DRU_IMAGE=$(FLOW_WORK)/layout_placed.png $(PICTURE)
	DRU_LAYOUT=$(FLOW_RESULTS)/6_final.gds DRU_IMAGE=$(FLOW_WORK)/layout_routed.png $(PICTURE)

$(FLOW_RESULTS)/6_final.gds:
	$(MAKE) -f $(FLOW_MAKEFILE) gds

# Placement gate in both modes, on the globally placed database unless PLACED names another
PLACED ?= $(FLOW_RESULTS)/3_3_place_gp.odb
PLACE_GATE = DRU_ROOT=$(FLOW_ROOT) $(OPENROAD_RUN) $(FLOW_ROOT)/flow/dru/check_place.tcl

# CI: through global placement, then the gate
ci-place: floorplan
	$(ORFS) 3_3_place_gp
	DRU_MODE=func DRU_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb $(PLACE_GATE)
	DRU_MODE=shift DRU_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb $(PLACE_GATE)

check-place:
	DRU_MODE=func DRU_ODB=$(PLACED) $(PLACE_GATE)
	DRU_MODE=shift DRU_ODB=$(PLACED) $(PLACE_GATE)

# The gate must refuse unmatched names, unconstrained endpoints, a macro in the
# notch and a supply without pins
check-place-bad:
	DRU_ODB=$(PLACED) DRU_BROKEN_ODB=$(FLOW_WORK)/place-broken.odb \
		$(OPENROAD_RUN) $(FLOW_ROOT)/tests/cases/place_broken.tcl
	! DRU_MODE=func DRU_SDC=$(FLOW_ROOT)/tests/cases/place_unmatched.sdc DRU_ODB=$(FLOW_WORK)/place-broken.odb \
		$(PLACE_GATE) > $(FLOW_WORK)/place-bad.log 2>&1
	grep "^FAIL func: .*port 'cost_data' not found" $(FLOW_WORK)/place-bad.log
	grep "^FAIL func: [0-9]* unconstrained endpoints" $(FLOW_WORK)/place-bad.log
	grep "^FAIL macro .* lies outside the L core" $(FLOW_WORK)/place-bad.log
	grep "^FAIL VSS has no block pins" $(FLOW_WORK)/place-bad.log
	grep "^FAIL func: 1 unclocked registers" $(FLOW_WORK)/place-bad.log

early:
	cd $(FLOW_ROOT) && signoff run signoff/dru.toml --early $(PLACED)

# Cells of a global placement may still overlap the notch, so they are judged
# only after legalization
check-floorplan:
	python3 $(FLOW_ROOT)/scripts/check_floorplan.py --synth $(FLOW_RESULTS)/1_synth.odb --placed $(PLACED) \
		--settings $(FLOW_ROOT)/flow/dru/config.mk $(if $(findstring place_gp,$(notdir $(PLACED))),--global-placement)

# The checker must refuse a pin on the wrong edge, signal routing above M7,
# a signal wire on M8, and a blockage, pin, cell or wire inside the notch
check-floorplan-bad:
	mkdir -p $(FLOW_WORK)
	! python3 $(FLOW_ROOT)/scripts/check_floorplan.py --dump $(FLOW_ROOT)/tests/cases/floorplan_wrong_pin_side.json \
		--settings $(FLOW_ROOT)/flow/dru/config.mk > $(FLOW_WORK)/floorplan-bad.log
	grep "^FAIL .*wrong: cost_tdata\[0\]$$" $(FLOW_WORK)/floorplan-bad.log
	! python3 $(FLOW_ROOT)/scripts/check_floorplan.py --dump $(FLOW_ROOT)/tests/cases/floorplan_in_notch.json \
		--settings $(FLOW_ROOT)/flow/dru/config.mk > $(FLOW_WORK)/floorplan-bad.log
	grep "^FAIL  nothing in the notch but its own keep-outs; found: blockage (119.406, 80.850, 149.406, 110.850), pin cost_tdata\[255\], cell _62166_, wire cost_tdata\[255\]$$" \
		$(FLOW_WORK)/floorplan-bad.log
	! python3 $(FLOW_ROOT)/scripts/check_floorplan.py --dump $(FLOW_ROOT)/tests/cases/floorplan_good.json \
		--settings $(FLOW_ROOT)/tests/cases/floorplan_wrong_layers.mk > $(FLOW_WORK)/floorplan-bad.log
	grep "^FAIL  signal routing layers M2 to M9" $(FLOW_WORK)/floorplan-bad.log
	python3 -c 'import json, sys; case = json.load(open(sys.argv[1])); case["signal_wire_layers"] = ["M2", "M8"]; json.dump(case, open(sys.argv[2], "w"))' \
		$(FLOW_ROOT)/tests/cases/floorplan_good.json $(FLOW_WORK)/floorplan_wire_on_m8.json
	! python3 $(FLOW_ROOT)/scripts/check_floorplan.py --dump $(FLOW_WORK)/floorplan_wire_on_m8.json \
		--settings $(FLOW_ROOT)/flow/dru/config.mk > $(FLOW_WORK)/floorplan-bad.log
	grep "^FAIL  signal wires on M2 M8$$" $(FLOW_WORK)/floorplan-bad.log
	python3 $(FLOW_ROOT)/scripts/check_floorplan.py --dump $(FLOW_ROOT)/tests/cases/floorplan_good.json \
		--settings $(FLOW_ROOT)/flow/dru/config.mk

flow-clean:
	rm -rf $(FLOW_WORK)
