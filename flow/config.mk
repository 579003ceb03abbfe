export DESIGN_NAME = cessnock_rrd
export PLATFORM = asap7

FLOW_DIR := $(patsubst %/,%,$(dir $(DESIGN_CONFIG)))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# sources
# The register-file models stay out of synthesis: the macros come from their Liberty views.
RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if not f.startswith("macros/")))' $(PROJECT_DIR)/design.json 2>/dev/null)
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(RTL_FILES))
export SDC_FILE = $(PROJECT_DIR)/constraints/cessnock_rrd_func.sdc
# The flow unsets SDC_FILE after synthesis, so the tree step reads the SDC again under this name.
export FUNC_SDC_FILE = $(SDC_FILE)
# The scan enable stays untied in the flow, so that it is buffered and shift paths are repaired.
# Sign-off ties it in each mode.
export TEST_PINS_FREE = 1

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# corners
# Synthesis maps at SS. Every later stage times SS and FF together, the macros' typical view in both.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1247.5

# floorplan
# The core is 1.3 wide to 1 tall. Side margins in the same ratio keep the die at 1.3 as well.
export CORE_UTILIZATION = 52
export CORE_ASPECT_RATIO = 0.7692
export CORE_MARGIN = 2.0 2.0 2.6 2.6
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# placement
# Routability-driven placement took three of the placer's eight minutes and changed nothing at global
# route, where both placements routed without overflow.
export PLACE_DENSITY = 0.62
export GPL_ROUTABILITY_DRIVEN = 0
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/place.tcl
# The optimizer after legalization ignores regions and moves stub flops out of their bands.
export ENABLE_DPO = 0
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/supply.tcl

# clock tree
# clk is one tree of BUFx12 with the clock gates below it. Once it is built, each register file
# clock pin gets its own copy of the nearest leaf buffer, driven from the net one level above that
# leaf, so the register files are clocked one BUFx12 stage ahead of the flops around them
# (flow/clock.tcl). hclk gets a tree of its own. Timing is repaired once the port budgets follow
# the tree.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(FLOW_DIR)/tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/clock.tcl
export HOLD_SLACK_MARGIN = 15

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# Routed wires came out slower than the global route's estimate: one scan_en net read 302 ps at its
# far loads there and 357 ps routed, against the 320 ps limit. Repair leaves a fifth of it spare.
export SLEW_MARGIN = 20
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route.tcl

# reports
export SKIP_REPORT_METRICS = 1
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final.tcl
