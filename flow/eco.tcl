source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_pre_eco.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set spef $::env(OBJECTS_DIR)/5_2_route_pre_eco.spef

# PARASITICS
# Extraction drops the router's patches from the database in memory, so the routed wires are
# extracted in a session of their own, and the repair session reads them back from SPEF.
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
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts "ECO start: setup $setup_slack ps, hold $hold_slack ps"

# NET NAMES
# A net that shares an instance's name cannot be held in one scope of a Verilog netlist. Such nets
# take a suffix.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "ECO: $renamed nets renamed"

# CELLS BEFORE
# Every placed cell is locked for the repair, so that only new and resized cells move and the nets of
# untouched cells keep their wires. Flops are left as they are, since a resized flop would reroute its
# scan enable net across the block.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
  if {[[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
  }
}
# The repair below legalizes through the detailed placer, which must have run once in the session
# (it moves nothing here).
detailed_placement
global_route -start_incremental

# SLEW REPAIR
# Only the extracted wires show these misses. A decoder net of 88 loads read 195 ps at its far pins on
# global-route parasitics and 338 ps once routed, against 320 ps, and repair_design cannot see SPEF
# parasitics (EST-0027). The loads of each such net are split, by halving along the longer side of
# their box, into groups of at most 24, and each group gets a buffer at its centre.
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

sta::with_output_to_variable slew_report {
  report_check_types -max_slew -violators
}
set slew_nets [dict create]
foreach line [split $slew_report "\n"] {
  if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
    set net [get_nets -of_objects [get_pins [string map {[ \\[ ] \\]} $pin_name]]]
    dict set slew_nets [get_full_name $net] $net
  }
}
set micron [$block getDbUnitsPerMicron]
set slew_buffers 0
dict for {name net} $slew_nets {
  set loads [get_pins -of_objects $net -filter "direction == input"]
  foreach group [split_loads $loads] {
    set x 0.0
    set y 0.0
    foreach pin $group {
      lassign [pin_location $pin] px py
      set x [expr {$x + $px / [llength $group]}]
      set y [expr {$y + $py / [llength $group]}]
    }
    incr slew_buffers
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net $net -load_pins $group \
      -location [list [expr {$x / $micron}] [expr {$y / $micron}]] \
      -buffer_name eco_slew_buffer_$slew_buffers -net_name eco_slew_net_$slew_buffers
  }
  puts "ECO: net $name of [llength $loads] loads split behind buffers"
}
puts "ECO: $slew_buffers slew buffers on [dict size $slew_nets] nets"

# TIMING REPAIR
# Hold first, then setup without giving hold back.
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < 0} {
  repair_timing -hold -hold_margin 3 -verbose
}
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < 0} {
  repair_timing -setup -setup_margin 2 -verbose
}
detailed_placement
check_placement -verbose
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
  if {[[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 0
  }
}

# CHANGED NETS
# The router keeps every wire that a net already has, so the nets of each added, resized or moved
# cell lose theirs and are routed again.
set nets [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
puts "ECO: $changed cells added, resized or moved, [dict size $nets] nets to route again"

# A routing round with nothing to route still walks every region of the die for about an hour, and
# on route-3 it reported 536 violations on wires that the main route had left clean. The routed
# database then stands as it is.
if {[dict size $nets] == 0} {
  global_route -end_incremental
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
  exit
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# DETAILED ROUTE
# A pin whose net lost its wire can find every access point covered by the wires of other nets
# (DRT-1231). The nets of the cells around it then lose their wires too, and the router runs again.
set route_args [list -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
set micron [$block getDbUnitsPerMicron]
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route {*}$route_args} message]} {
    break
  }
  if {$attempt == 3 || ![regexp {Pin (\S+) does not have access point} $message -> pin]} {
    error "ECO: detailed route failed on attempt $attempt: $message"
  }
  set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
  if {$inst eq "NULL"} {
    error "ECO: cannot find the cell of $pin"
  }
  set box [$inst getBBox]
  set margin [expr {2 * $micron}]
  set x0 [expr {[$box xMin] - $margin}]
  set y0 [expr {[$box yMin] - $margin}]
  set x1 [expr {[$box xMax] + $margin}]
  set y1 [expr {[$box yMax] + $margin}]
  set cleared 0
  foreach neighbour [$block getInsts] {
    set other [$neighbour getBBox]
    if {[$other xMax] < $x0 || [$other xMin] > $x1 || [$other yMax] < $y0 || [$other yMin] > $y1} {
      continue
    }
    foreach iterm [$neighbour getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
  }
  puts "ECO: attempt $attempt stopped at $pin, $cleared nets around it routed again"
}
if {![design_is_routed]} {
  error "ECO: nets left unrouted"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
