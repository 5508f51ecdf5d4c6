# JUNEDA-DRU flow settings

DRU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
DRU_FLOW := $(DRU_ROOT)/flow/dru
export DRU_ROOT

# Design
export DESIGN_NAME = dru
export DESIGN_NICKNAME = dru
export PLATFORM = asap7
export VERILOG_FILES = $(addprefix $(DRU_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DRU_ROOT)/design.json))
export SDC_FILE = $(DRU_FLOW)/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 889

# Macros
DRU_MACROS = fakeram7_256x256 fakeram_256x64 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach macro,$(DRU_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(DRU_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Corners, synthesis at the slow one and repair at both
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Threshold voltages. LVT comes first, so flops, taps and clock buffers are LVT.
# RVT is loaded for the clock gate cell that the RTL instantiates, the port
# driver of the constraints and the hold repair's padding buffer, and stays
# out of mapping and of every other repair through DONT_USE_CELLS.
export ASAP7_USE_VT = LVT SLVT RVT

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export SYNTH_MEMORY_MAX_BITS = 4096

# Floorplan. The outline was derived from 54% utilization on the frozen
# netlist and is fixed from there on. Emptying DRU_WIDTH and DRU_HEIGHT derives
# it again. The core sits a margin inside the die, because pdngen drops the
# vias of rails that lie on the die edge (PDN-0195).
export DRU_UTILIZATION = 0.54
export DRU_CORE_MARGIN = 0.54
export DRU_WIDTH ?= 224.910
export DRU_HEIGHT ?= 160.650
export PRE_FLOORPLAN_TCL = $(DRU_FLOW)/outline.tcl
export FOOTPRINT_TCL = $(DRU_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(DRU_FLOW)/scan.tcl
export DRU_COST_CHANNEL = 40
export DRU_GUIDE_PIN_TOP = 65
export DRU_CORNER_BLOCKAGE = 15
export DRU_CORNER_DENSITY = 50
export MACRO_PLACE_HALO = 10 10
export MACRO_ROWS_HALO_X = 10
export MACRO_ROWS_HALO_Y = 10
export TAPCELL_TCL = $(DRU_FLOW)/tapcell.tcl
export DRU_TAP_DISTANCE = 25
export PDN_TCL = $(DRU_FLOW)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_RESIZE_TCL = $(DRU_FLOW)/place.tcl

# Spare cells, placed after global placement in clusters within reach of
# every register and kept from repair
export POST_GLOBAL_PLACE_TCL = $(DRU_FLOW)/spares.tcl
export DRU_SPARE_CELLS = NAND2x1:3 NOR2x1:3 INVx1:3 AOI21x1:1 OAI21x1:1 AOI22x1:1 OAI22x1:1 XOR2x2:1 XNOR2x2:1 AO22x1:1 BUFx6f:1 SDFHx1:3
export DRU_SPARE_VT = R
export DRU_SPARE_REACH = 25
export DRU_SPARE_MARGIN = 3
export DRU_SPARE_PITCH = 32
export DRU_SPARE_EDGE = 5
export DRU_SPARE_ROW_WIDTH = 3.0
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT = 100

# Routing layers, M2 to M7 for signals and M8 and M9 for the supply
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export DRU_SUPPLY_LAYERS = M8 M9
export LAYER_PARASITICS_FILE = $(DRU_FLOW)/parasitics.tcl

# Clock tree. Scan chains are stitched by location before the tree and again
# by clock leaf after it, and the SRAM clock pins join the register tree after
# it is built. Repair runs in the post-tree hook
# against the constraints read again, so that port budgets follow the tree.
export PRE_CTS_TCL = $(DRU_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(DRU_FLOW)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export DRU_FLOW_SDC = $(DRU_FLOW)/flow.sdc
export HOLD_SLACK_MARGIN = 5
# Hold repair pads with RVT BUFx2 (flow/lib/hold.tcl)
export DRU_HOLD_BUFFER ?= BUFx2_ASAP7_75t_R

# Global route. The clock is routed on M5 to M7, as its parasitics are
# estimated on M5 from the tree on. Slew, setup and hold are repaired on the
# global routes, and again by the ECO stage on the extracted routed wires.
export MIN_CLK_ROUTING_LAYER = M5
export SKIP_INCREMENTAL_REPAIR = 0
export PRE_GLOBAL_ROUTE_TCL = $(DRU_FLOW)/global_route.tcl

# Final report
export PRE_FINAL_REPORT_TCL = $(DRU_FLOW)/final.tcl
