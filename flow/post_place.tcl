# SCAN CHAINS
source $::env(SCAN_STITCH_TCL)

# SCAN ENABLE TREE
# Case analysis holds scan_en and test_mode constant in the functional constraints, and
# repair_design leaves constant nets alone, so the enable would reach its 10,000 flops unbuffered.
# Both are freed for one repair and held again after it.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
