include $(dir $(lastword $(MAKEFILE_LIST)))config_1200.mk

# GLOBAL ROUTE REPAIR
# Release 1.3's routed database read 15 ps worse than its global route (+5.3 to -9.9 ps), and the
# trial's repair after the tree ended at -8.4 ps, so the repair at global route aims 20 ps above the
# limit to leave the routed repair and the Vt swap only small misses.
export SETUP_SLACK_MARGIN = 20
