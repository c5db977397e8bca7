# ORFS design configuration of cutter_sce, read by ORFS synthesis and by the own stages

export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
DESIGN_JSON ?= $(PROJECT_ROOT)/design.json

export DESIGN_NAME = cutter_sce
export DESIGN_NICKNAME = cutter_sce
export PLATFORM = asap7

# Sources
export VERILOG_FILES := $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc

# RAMs
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x34.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Synthesis
# At this size the stock adder map (FAx1, HAxp5) with RVT first leaves slow carry chains, so the map is
# emptied, Yosys's own ABC pass is skipped and LVT comes first. DONT_USE_CELLS is set in flow.mk.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/synth_keep.tcl

# Corners of the stages after synthesis
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
# The core outline frozen with the RTL, in um; the die adds eight rows on each side. Left empty, the floorplan
# sizes the core from the synthesized netlist at TARGET_UTILIZATION and CORE_WIDTH_OVER_HEIGHT.
export TARGET_UTILIZATION = 46
export CORE_WIDTH_OVER_HEIGHT = 1.4
export FROZEN_CORE_WIDTH = 230.040
export FROZEN_CORE_HEIGHT = 164.160
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Power grid
export MIN_SUPPLY_LAYER = M8
export MAX_SUPPLY_LAYER = M9

# Placement
# Run F2's first detailed-route iteration left 28,117 violations, two thirds of them on M2 and M3 beside cell pins
# (end-of-line keep-out, shorts, spacing), in a logic band packed to 50-77% of each 10 um bin while the free area
# of the core is about 37% full. A site of padding each side of every cell and a lower target density spread
# the pins; the top-left corner and the east strip were left empty at 0.60.
export PLACE_DENSITY = 0.50
export CELL_PAD_SITES = 1

# Routing
# Global routing keeps more of M2 and M3 free for pin access and sends long wires up: run F3 used M5 to M7 at
# 10%, 17% and under 1%. The router stops after DETAIL_ROUTE_ITERATIONS (ten); any violation left goes to the ECO
# stage.
export GRT_ADJUST_M2 = 0.50
export GRT_ADJUST_M3 = 0.40
export GRT_ADJUST_M4 = 0.25
export GRT_ADJUST_UPPER = 0.15
export DETAIL_ROUTE_ITERATIONS = 10

# Own stages
export FLOW_BUILD ?= $(PROJECT_ROOT)/build/flow
export FLOW_SDC = $(PROJECT_ROOT)/constraints/func.sdc
