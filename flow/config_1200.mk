include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# CLOCK
# The 1.2 GHz speed grade: clk at 833.3 ps, every port budget in ps as in the 1.125 GHz grade.
export SDC_FILE = $(PROJECT_DIR)/constraints/func_1200.sdc
export ABC_CLOCK_PERIOD_IN_PS = 833.3
export CONSTRAINTS_SDC = $(PROJECT_DIR)/constraints/func_1200.sdc
