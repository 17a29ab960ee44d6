export DESIGN_NAME = layton_emb
export PLATFORM = asap7

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_DIR := $(PROJECT_DIR)/flow

# BUILD FOLDERS
export WORK_HOME ?= $(PROJECT_DIR)/build/flow
export FLOW_VARIANT ?= base
export NUM_CORES = 12

# SOURCES
RTL_PACKAGES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*_pkg.sv))
export VERILOG_FILES ?= $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 888.9

# MACROS
MACRO_NAMES = fakeregfile_128x64 fakeram7_256x32
MACRO_LIBS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# CORNERS AND VT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export ASAP7_USE_VT = LVT SLVT

# SYNTHESIS
# The rtl check pairs flops with the RTL's registers by name, so the flow keeps the RTL's state
# encoding, array entries and register names (flow/synth.tcl).
export SYNTH_ARGS = -noabc -nofsm
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/canonicalize.tcl
export SYNTH_SCRIPT = $(FLOW_DIR)/synth.tcl
export ADDER_MAP_FILE :=

# FLOORPLAN
# The outline was fixed at RTL freeze (3:2, 52% at synthesis). flow/outline.tcl checks it against each
# synthesized netlist and sets nothing.
export DIE_AREA = 0 0 202.500 135.000
export CORE_AREA = 0.540 0.540 201.960 134.460
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export SCAN_SWAP_TCL ?= $(FLOW_DIR)/scan_swap.tcl

# PLACEMENT
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_place.tcl
export SCAN_STITCH_TCL ?= $(FLOW_DIR)/scan_stitch.tcl
export PLACE_DENSITY = 0.62

# CLOCK TREE
export PRE_CTS_TCL = $(FLOW_DIR)/cts.tcl
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_SL
# Leaf clusters of 30 sinks over 40 um reached 81 ps of clock slew at the typical corner, against 60.
export CTS_CLUSTER_SIZE = 30
export CTS_CLUSTER_DIAMETER = 25

# POST-CTS REPAIR
# The stock repair after the tree would run on the placement's port budgets, so the hook repairs instead.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export CONSTRAINTS_SDC = $(PROJECT_DIR)/constraints/func.sdc
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 5

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt.tcl
# Resistance-aware layer assignment takes long nets up to M5 to M7. On the route-2 tree it cut the
# worst slack before repair from -75 to -41 ps.
export ENABLE_RESISTANCE_AWARE = 1

# FINISH
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final.tcl
