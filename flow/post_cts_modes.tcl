# STRAY SINKS
# The tree builder leaves a few register clock pins on trunk nets, up to 30 um from the trunk buffer,
# where one read 66 ps of clock slew at TT against 60 ps. Each is moved to the nearest leaf buffer of
# the same tree. The leaves of one tree carry the same ungated clock as its trunk.
set block [ord::get_db_block]
set leaf_buffers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_leaf_[0-9]+_(.+)$} [$inst getName] -> root]} {
    dict lappend leaf_buffers $root $inst
  }
}
set stray_sinks {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![regexp {^clknet_[0-9_]+_(.+)$} [$net getName] -> root]} {
    continue
  }
  if {![dict exists $leaf_buffers $root]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isOutputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]} {
      lappend stray_sinks [list $iterm $root]
    }
  }
}
foreach stray $stray_sinks {
  lassign $stray iterm root
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set nearest ""
  foreach buffer [dict get $leaf_buffers $root] {
    lassign [$buffer getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $buffer
      set best $distance
    }
  }
  set trunk_net [$iterm getNet]
  set leaf_net [[$nearest findITerm Y] getNet]
  $iterm disconnect
  $iterm connect $leaf_net
  puts "stray sink [$inst getName] moved from [$trunk_net getName] to [$leaf_net getName],\
    [format %.1f [expr {$best / double([$block getDbUnitsPerMicron])}]] um"
}
puts "stray sinks moved: [llength $stray_sinks]"

# PORT BUDGETS
# The constraints are read again with the tree built, so that every port budget counts from the mean
# arrival of the registers' clocks.
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TEST PIN REPAIR
# The placement's constraints held test_mode and scan_en by case analysis, and the ones read here
# leave them free, so the repair sees the hold of every mode. Their nets reach every SE pin, clock
# gate and SRAM bypass, and the 20% margin is for the routed wires, which run longer than the
# placement estimate.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 20 -cap_margin 20
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper

# LEGALIZATION
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# SUMMARY
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 1 -format end -digits 1
  report_checks -path_delay min -scenes $corner -group_path_count 1 -format end -digits 1
}
