# CHAINS BY CLOCK LEAF
# Stitched again on the built tree, ahead of the stray-sink move and the repair in flow/post_cts_modes.tcl,
# so that the hold repair sees the final chains.
set flow_dir [file dirname [info script]]
source [file join $flow_dir scan_leaf_stitch.tcl]

# READ CLOCK, THEN REPAIR AFTER THE TREE
source [file join $flow_dir read_clock_tap.tcl]
source [file join $flow_dir post_cts_modes.tcl]

# STRANDED BUFFERS
# The placement's buffers on chain wires that the new order no longer uses, with their output nets.
# Only the database write follows, so the resizer's lists no longer matter.
set block [ord::get_db_block]
set removed 0
foreach name $::stranded_buffers {
  set inst [$block findInst $name]
  if {$inst == "NULL"} {
    continue
  }
  set output [lindex [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else { continue } }] 0]
  set net [$output getNet]
  if {$net != "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
    continue
  }
  odb::dbInst_destroy $inst
  if {$net != "NULL"} {
    odb::dbNet_destroy $net
  }
  incr removed
}
puts "scan_leaf_stitch: $removed of [llength $::stranded_buffers] stranded buffers removed"
