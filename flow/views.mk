# Hand-off views of the routed block

VIEWS_MAKEFILE := $(abspath $(lastword $(MAKEFILE_LIST)))
SHELL := /bin/bash
FLOW_ROOT ?= $(abspath $(dir $(VIEWS_MAKEFILE))/..)
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
FLOW_WORK ?= $(FLOW_ROOT)/build/flow
# The thread count of the flow (flow/flow.mk), at which the runs repeat
FLOW_THREADS ?= 8
OPENROAD_RUN ?= openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit

# The design handed over is the Vt-recovery ECO's database
VIEWS_VARIANT ?= eco
VIEWS_RESULTS = $(FLOW_WORK)/results/asap7/dru/$(VIEWS_VARIANT)
VIEWS_DIR ?= $(FLOW_WORK)/views/$(VIEWS_VARIANT)
VIEWS_WORK = $(VIEWS_DIR)/work

# Stop on a missing routed result. The views never start the flow, because a
# prerequisite on 6_final.* would run it through the rules of the flow targets.
views_require = @for file in $(1); do \
	if [ ! -f $$file ]; then echo "views: $$file is missing, build variant $(VIEWS_VARIANT) first (make gds, make vt-eco)" >&2; exit 1; fi; \
	done; mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)

.PHONY: views view-gds view-lef view-liberty view-netlist view-spef view-sdc check-lef check-lef-bad

views: view-gds view-lef view-liberty view-netlist view-spef view-sdc check-lef

view-gds:
	$(call views_require,$(VIEWS_RESULTS)/6_final.gds)
	cp $(VIEWS_RESULTS)/6_final.gds $(VIEWS_DIR)/dru.gds

view-netlist:
	$(call views_require,$(VIEWS_RESULTS)/6_final.v)
	cp $(VIEWS_RESULTS)/6_final.v $(VIEWS_DIR)/dru.v

view-spef:
	$(call views_require,$(VIEWS_RESULTS)/6_final.spef)
	cp $(VIEWS_RESULTS)/6_final.spef $(VIEWS_DIR)/dru.spef

# Abstract with its obstructions clipped to the L
view-lef:
	$(call views_require,$(VIEWS_RESULTS)/6_final.odb)
	set -o pipefail; DRU_ODB=$(VIEWS_RESULTS)/6_final.odb DRU_LEF=$(VIEWS_DIR)/dru.lef DRU_LEF_BBOX=$(VIEWS_WORK)/dru_bbox.lef \
		$(OPENROAD_RUN) $(FLOW_ROOT)/flow/dru/abstract.tcl | tee $(VIEWS_WORK)/lef.log

# Timing views in the functional mode, one corner a session. The constraints'
# driving cells are dropped for these sessions, because write_timing_model adds
# the driver's delay on clk to every arc, and that on a data input to its
# setup and hold, which the chip's own driver then counts again.
view-liberty:
	$(call views_require,$(VIEWS_RESULTS)/6_final.odb $(VIEWS_RESULTS)/6_final.spef)
	sed '/^set_driving_cell/d' $(FLOW_ROOT)/constraints/func.sdc > $(VIEWS_WORK)/func_views.sdc
	! grep -n driving_cell $(VIEWS_WORK)/func_views.sdc
	set -o pipefail; for corner in slow fast; do \
		case $$corner in slow) view=ss ;; fast) view=ff ;; esac; \
		DRU_ROOT=$(FLOW_ROOT) DRU_CORNER=$$corner DRU_ODB=$(VIEWS_RESULTS)/6_final.odb DRU_SPEF=$(VIEWS_RESULTS)/6_final.spef \
			DRU_SDC=$(VIEWS_WORK)/func_views.sdc DRU_LIB=$(VIEWS_DIR)/dru_$$view.lib \
			$(OPENROAD_RUN) $(FLOW_ROOT)/flow/dru/timing_model.tcl | tee $(VIEWS_WORK)/liberty_$$view.log | grep -v STA-1212 \
			|| exit 1; \
	done

# Constraints of both modes as plain SDC
view-sdc:
	$(call views_require,$(VIEWS_RESULTS)/6_final.odb $(VIEWS_RESULTS)/6_final.spef)
	set -o pipefail; for mode in func shift; do \
		DRU_ROOT=$(FLOW_ROOT) DRU_MODE=$$mode DRU_ODB=$(VIEWS_RESULTS)/6_final.odb DRU_SPEF=$(VIEWS_RESULTS)/6_final.spef \
			DRU_SDC_OUT=$(VIEWS_DIR)/dru_$$mode.sdc \
			$(OPENROAD_RUN) $(FLOW_ROOT)/flow/dru/constraints.tcl | tee $(VIEWS_WORK)/sdc_$$mode.log | grep -v "STA-1212\|STA-1140" \
			|| exit 1; \
	done

# The abstract keeps every port and leaves the notch free
check-lef: view-lef
	$(call views_require,$(VIEWS_RESULTS)/6_final.def)
	python3 $(FLOW_ROOT)/scripts/check_lef.py --lef $(VIEWS_DIR)/dru.lef --def $(VIEWS_RESULTS)/6_final.def

# The check must refuse a missing pin, a supply pin made a signal, a wire
# obstruction in the notch and the unclipped abstract
check-lef-bad: view-lef
	$(call views_require,$(VIEWS_RESULTS)/6_final.def)
	sed -e '/^  PIN cost_tdata\[0\]$$/,/^  END cost_tdata\[0\]$$/d' \
		-e '/^  PIN VSS$$/,/^  END VSS$$/s/USE GROUND/USE SIGNAL/' \
		-e '/^    LAYER M4 ;$$/a\     RECT 150 100 160 110 ;' \
		$(VIEWS_DIR)/dru.lef > $(VIEWS_WORK)/dru_broken.lef
	! python3 $(FLOW_ROOT)/scripts/check_lef.py --lef $(VIEWS_WORK)/dru_broken.lef --def $(VIEWS_RESULTS)/6_final.def \
		> $(VIEWS_WORK)/lef-bad.log
	grep "^FAIL  [0-9]* of [0-9]* signal pins in the LEF, missing: cost_tdata\[0\]$$" $(VIEWS_WORK)/lef-bad.log
	grep "^FAIL  supply pin VSS: USE SIGNAL in the LEF" $(VIEWS_WORK)/lef-bad.log
	grep "^FAIL  M4: 3 rectangles, 100.0 um2 outside the outline$$" $(VIEWS_WORK)/lef-bad.log
	! python3 $(FLOW_ROOT)/scripts/check_lef.py --lef $(VIEWS_WORK)/dru_bbox.lef --def $(VIEWS_RESULTS)/6_final.def \
		> $(VIEWS_WORK)/lef-bad.log
	grep "^FAIL  M9: 1 rectangles, [0-9.]* um2 outside the outline$$" $(VIEWS_WORK)/lef-bad.log
