source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_patch_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set spef $::env(OBJECTS_DIR)/5_2_patch_route.spef

# PARASITICS
# Extraction drops the router's patches from the database in memory, so the routed patch is
# extracted in a session of its own, and the repair session reads it back from SPEF.
if {$::env(ECO_PHASE) == "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  exit
}
read_spef $spef

# SCAN ENABLE
# Freed as in the repair after the tree, so that shift paths keep their hold repair.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# TIMING BEFORE
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators -digits 1
puts "ECO repair start: setup [sta::time_sta_ui [sta::worst_slack_cmd max]] ps, hold [sta::time_sta_ui [sta::worst_slack_cmd min]] ps"

# CELLS BEFORE
# Cells of the start are locked, so that only new cells and cells that the repair resizes move in
# legalization. Registers, macros and clock cells of the start are not touched, so that no clock
# wire has to be routed again.
set patch_cells [dict create]
set stream [open $::env(RESULTS_DIR)/5_2_patch.cells.txt]
foreach name [split [string trim [read $stream]] "\n"] {
  dict set patch_cells $name 1
}
close $stream
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
  set master [$inst getMaster]
  if {![dict exists $patch_cells [$inst getName]]
      && ([$master isSequential] || [$master isBlock] || [string match clk* [$inst getName]])} {
    $inst setDoNotTouch 1
  }
}
detailed_placement

# PATCH LOADS ON START NETS
# A start net that the patch reads keeps its driver, which was sized for the start's loads alone,
# and a patch cell may sit far from them. The patch's loads on such a net are moved behind buffers
# of their own, at most 24 to a buffer, placed at the driver, so that the start net gains one short
# branch and the long wire is the buffer's to drive.
proc split_loads {pins} {
  if {[llength $pins] <= 24} {
    return [list $pins]
  }
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [pin_location $pin] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set ordered [lsort -real -index 1 [lmap pin $pins {list $pin [lindex [pin_location $pin] $axis]}]]
  set half [expr {[llength $ordered] / 2}]
  set low [lmap entry [lrange $ordered 0 [expr {$half - 1}]] {lindex $entry 0}]
  set high [lmap entry [lrange $ordered $half end] {lindex $entry 0}]
  return [concat [split_loads $low] [split_loads $high]]
}
proc pin_location {pin} {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set micron [$block getDbUnitsPerMicron]
set load_buffers 0
set shared [dict create]
foreach name [dict keys $patch_cells] {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && ![dict exists $patch_cells [[$driver getInst] getName]]} {
      dict lappend shared [$net getName] [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
dict for {name pins} $shared {
  set net [get_nets -of_objects [get_pins [lindex $pins 0]]]
  set loads [lmap pin $pins {get_pins $pin}]
  set driver [[[$block findNet $name] getFirstOutput] getInst]
  set box [$driver getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  foreach group [split_loads $loads] {
    incr load_buffers
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net $net -load_pins $group \
      -location [list [expr {$x / $micron}] [expr {$y / $micron}]] \
      -buffer_name eco_load_buffer_$load_buffers -net_name eco_load_net_$load_buffers
  }
  puts "ECO repair: [llength $pins] patch loads of $name moved behind buffers"
}
puts "ECO repair: $load_buffers load buffers on [dict size $shared] start nets read by the patch"

# REPAIR
# repair_design is left out. It cannot see SPEF parasitics (EST-0027), so it judges the start's
# nets on wire load models and then stops at their locked cells (RSZ-3006). The patch's slews are
# handled by the load buffers above and judged on the routed patch by sign-off.
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < 0} {
  repair_timing -hold -hold_margin 3 -verbose
}
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < 0} {
  repair_timing -setup -setup_margin 2 -verbose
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
  $inst setDoNotTouch 0
}

# TIMING AFTER
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators -digits 1
puts "ECO repair end: setup [sta::time_sta_ui [sta::worst_slack_cmd max]] ps, hold [sta::time_sta_ui [sta::worst_slack_cmd min]] ps"

# CHANGED NETS
# The nets of each added, resized or moved cell lose their wires, and the routing round that follows
# routes them again.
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

# The patch connected its cells to nets of the start that kept their wires (clock leaves, scan
# enables and scan chain links among them), so those nets are routed again too.
foreach name [dict keys $patch_cells] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      dict set nets [$net getName] $net
    }
  }
}
set listing [open $::env(RESULTS_DIR)/5_2_repair.cells.txt a]
foreach name [dict keys $patch_cells] {
  puts $listing $name
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
close $listing
puts "ECO repair: $changed cells added, resized or moved, [dict size $nets] nets to route again"
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_2_repair.odb
