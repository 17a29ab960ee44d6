# CHAINS BY CLOCK LEAF
# Stitched again on the built tree, ahead of the stray-sink move and the repair in flow/post_cts.tcl,
# so that the hold repair sees the final chains.
set flow_dir [file dirname [info script]]
source [file join $flow_dir scan_leaf_stitch.tcl]

# REPAIR AFTER THE TREE
source [file join $flow_dir post_cts.tcl]
