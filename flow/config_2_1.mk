include $(dir $(lastword $(MAKEFILE_LIST)))config_1200.mk

# CONSTRAINTS
# One set for the flow's repairs in all four modes: the functional constraints with test_mode and
# scan_en free (constraints/repair_1200.sdc).
export SDC_FILE = $(PROJECT_DIR)/constraints/repair_1200.sdc
export CONSTRAINTS_SDC = $(PROJECT_DIR)/constraints/repair_1200.sdc

# PINS
# Release 2.0's pins, from its abstract, in place of the pin placer (flow/pins_abstract.tcl).
export FOOTPRINT_TCL = $(FLOW_DIR)/pins_abstract.tcl
export PINS_ABSTRACT = $(PROJECT_DIR)/handoff/grade_1200/layton_emb.lef

# CLOCK TREE
# Chains stitched again by clock leaf, then the repair on the constraints above.
export POST_CTS_TCL = $(FLOW_DIR)/cts_stitch_modes.tcl

# GLOBAL ROUTE REPAIR
# As in release 2.0: the repair at global route aims 20 ps above the limit, since release 1.3's
# routed database read 15 ps worse than its global route.
export SETUP_SLACK_MARGIN = 20
