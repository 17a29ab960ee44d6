source $::env(SCRIPTS_DIR)/load.tcl
set phase $::env(ECO_PHASE)

# FILL
# The held-wire round leaves the hold buffers' sites around them empty, so the fill goes in again
# on the routed result.
if {$phase eq "fill"} {
  load_design 5_4_hold_route.odb 5_1_grt.sdc
  filler_placement $::env(FILL_CELLS)
  check_placement
  orfs_write_db $::env(RESULTS_DIR)/5_4_hold_fill.odb
  exit
}

load_design 5_4_vt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set spef $::env(OBJECTS_DIR)/5_4_hold_start.spef

# PARASITICS
# Extracted in a session of their own, since extraction drops the router's patches from the
# database in memory.
if {$phase eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  exit
}
if {$phase ne "repair"} {
  error "ECO hold: unknown phase $phase"
}
read_spef $spef

# PORT BUDGETS
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts "ECO hold start: setup [sta::time_sta_ui [sta::worst_slack_cmd max]] ps, hold [sta::time_sta_ui [sta::worst_slack_cmd min]] ps"

# CELLS BEFORE
# The fill comes out so that hold buffers find sites, and every other cell is locked. Clock cells
# keep their masters.
remove_fillers
set before [dict create]
set kept {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
  set name [$inst getName]
  if {![$inst isDoNotTouch] && ![[$inst getMaster] isBlock] && ([string match clk* $name]
      || [string match delaybuf* $name] || [string match skew_buffer* $name]
      || [string match *_clock_driver $name] || $name eq "clock_input")} {
    $inst setDoNotTouch 1
    lappend kept $inst
  }
}

# SLEW
# The routed repair's held-wire round routed some held neighbours again around the held wires, and
# on one of them (net11853, 112 loads) the detour took the slew to 0.376 ns against the 0.32 ns
# limit in sign-off. The design repair splits or resizes such nets, and their nets are routed again
# below with the hold buffers'.
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
repair_design -slew_margin 5 -cap_margin 5 -verbose
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1

# SPLIT NETS
# The design repair estimates each wire for itself (EST-0027: wire load models on this database) and
# does not read the extracted slews, and on the mended RTL's layout it left 33 scan enable pins at
# up to 327 ps against the 320 ps limit at the slow corner. Those nets are driven by BUFx24 at 50 to
# 80 ps, with 60 to 90 loads on long resistive wires, and the far loads see the slew. On every
# signal net of 16 loads or more whose worst load reads over 300 ps in this reading (20 ps under
# the limit, for the new routes), the loads over 250 ps go behind a buffer of their own, placed at
# their centre, and the held-wire round routes both nets again. A new net has no extracted parasitics in
# this session, so the slews that it reports afterwards for the split nets are estimates; the last
# ECO's extraction and sign-off read them routed.
set slew_target 300
set slew_split 250
set split_fanout 16
set split_cell BUFx12f_ASAP7_75t_L
set split 0
set micron [$block getDbUnitsPerMicron]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < $split_fanout} {
    continue
  }
  set worst 0
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
      continue
    }
    if {$slew > $worst} {
      set worst $slew
    }
    if {$slew > $slew_split} {
      lappend far $pin $iterm
    }
  }
  if {$worst <= $slew_target} {
    continue
  }
  set pins {}
  set x 0.0
  set y 0.0
  foreach {pin iterm} $far {
    lappend pins $pin
    lassign [$iterm getAvgXY] found ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
  }
  set count [llength $pins]
  set loads [expr {[llength [$net getITerms]] - 1}]
  set x [expr {$x / $count / $micron}]
  set y [expr {$y / $count / $micron}]
  insert_buffer -buffer_cell $split_cell -load_pins $pins -buffer_name split_buffer_$split \
    -net_name split_net_$split -location [list $x $y]
  puts "ECO split: [$net getName] worst load [format %.1f $worst] ps, $count of $loads loads\
    over $slew_split ps behind split_buffer_$split\
    at ([format %.2f $x], [format %.2f $y])"
  incr split
}
puts "ECO split: $split nets split"
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1

# HOLD REPAIR
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < 0} {
  repair_timing -hold -hold_margin 3 -verbose
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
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
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts "ECO hold end: setup [sta::time_sta_ui [sta::worst_slack_cmd max]] ps, hold [sta::time_sta_ui [sta::worst_slack_cmd min]] ps"

# CHANGED NETS
# Every net of an added, resized or moved cell loses its wire, and the held-wire round (flow/eco_route.tcl)
# routes them again.
set nets [dict create]
set changed 0
set listing [open $::env(RESULTS_DIR)/5_4_hold.cells.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr changed
  puts "ECO hold: $name [[$inst getMaster] getName]"
  puts $listing $name
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
close $listing
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO hold: $changed cells added, resized or moved, [dict size $nets] nets to route again"
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_4_hold_repair.odb
