source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_pre_eco.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set spef $::env(OBJECTS_DIR)/5_2_route_pre_eco.spef

# PARASITICS
# Extraction drops the router's patches from the database in memory, so the routed database is
# extracted in a session of its own, and the repair session reads it back from SPEF.
if {$::env(ECO_PHASE) == "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  exit
}
read_spef $spef

# PORT BUDGETS
# Read again over the parasitics, as sign-off reads them, since each port budget takes its
# reference register from the clock arrivals at the moment the constraints are read. They leave
# test_mode and scan_en free, so the hold repair sees every mode's paths.
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]

# TIMING BEFORE
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators -digits 1
puts "ECO repair start: setup [sta::time_sta_ui [sta::worst_slack_cmd max]] ps, hold [sta::time_sta_ui [sta::worst_slack_cmd min]] ps"

# CELLS BEFORE
# Every cell is locked, so that only cells that the repair adds or resizes move in legalization.
# Clock cells are kept as they are, and the spares keep their own dont_touch. Registers, clock gates
# and macros stay free for hold buffers at their pins: no scan flop or gate can change master, since
# SDF* and ICG* are among the cells the flow does not use, and on release 2.1's routed database a
# register under dont_touch left the hold repair of a scan input without a load to buffer (RSZ-3009).
set before [dict create]
set kept {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
  set master [$inst getMaster]
  if {![$inst isDoNotTouch] && ![$master isBlock] && [string match clk* [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend kept $inst
  }
}

# REPAIR
# Hold only. On release 2.1's routed database the setup repair stopped with RSZ-0074 (no tree from
# the global routes of a retry-queue gate's enable net), so setup is left to the Vt stage and the
# last ECO, which swap footprint twins on the routed wires.
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < 0} {
  repair_timing -hold -hold_margin 3 -verbose
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
check_placement -verbose
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
foreach inst $kept {
  $inst setDoNotTouch 0
}

# TIMING AFTER
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
puts "ECO repair end: setup [sta::time_sta_ui [sta::worst_slack_cmd max]] ps, hold [sta::time_sta_ui [sta::worst_slack_cmd min]] ps"

# CHANGED NETS
# The nets of each added, resized or moved cell lose their wires, and the routing round that follows
# (flow/eco_route.tcl) routes them again while every other wire is held.
set nets [dict create]
set changed 0
set listing [open $::env(RESULTS_DIR)/5_2_repair.cells.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  incr changed
  puts "ECO repair: [$inst getName] [[$inst getMaster] getName]"
  puts $listing [$inst getName]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
close $listing
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO repair: $changed cells added, resized or moved, [dict size $nets] nets to route again"
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_2_repair.odb
