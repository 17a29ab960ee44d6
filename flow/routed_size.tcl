source $::env(SCRIPTS_DIR)/load.tcl
set phase $::env(ECO_PHASE)

# ROUTED SIZING
# A sizing round on the routed database after the pin swap stage, with the last ECO's margins and
# kept cells. On the layout with the leaf retap the last ECO read -1.1 ps at a retry gate's enable,
# on a path of SLVT cells that its Vt swaps cannot speed up (an AND3x1 at 39.5 ps behind an
# AND4x2 at 56.5 ps, both of the lookup macros' compare cone), and a second pin swap round made it
# -3.3 ps once its nets were routed. The cone's fanout runs through buffers that drive one gate
# each (rebuffer13125 into an AND3x4 on that path). A larger drive changes the cell's outline and pins, so the
# fill comes out, the resized cells are legalized with every other cell locked, their nets are
# routed again in the held-wire round (flow/eco_route.tcl), and the fill goes in again.

# FILL
if {$phase eq "fill"} {
  load_design 5_4_size_route.odb 5_1_grt.sdc
  filler_placement $::env(FILL_CELLS)
  check_placement
  orfs_write_db $::env(RESULTS_DIR)/5_4_size_fill.odb
  exit
}

load_design 5_4_swap.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set spef $::env(OBJECTS_DIR)/5_4_size_start.spef
set margin $::env(ECO_CLOSE_SETUP_MARGIN)
set hold_window $::env(ECO_CLOSE_HOLD_WINDOW)

# PARASITICS
# Extracted in a session of their own, since extraction drops the router's patches from the
# database in memory.
if {$phase eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  exit
}
if {$phase ne "size"} {
  error "ECO size: unknown phase $phase"
}
read_spef $spef

# PORT BUDGETS
# Read again over the parasitics, with scan_en free, as the last ECO reads them.
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts "ECO size start: setup $setup ps, hold [sta::time_sta_ui [sta::worst_slack_cmd min]] ps"

# KEPT CELLS
# As in the last ECO: registers, macros, gates and the tree keep their masters, and so does every
# cell on the nets of hold paths within the window. The fill comes out and every cell is locked.
remove_fillers
set before [dict create]
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  dict set before $name [list [$master getName] [$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
  if {![$inst isDoNotTouch] && ([$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]
      || [string match clk* $name] || [string match delaybuf* $name] || [string match skew_buffer* $name]
      || [string match *_clock_driver $name] || $name eq "clock_input")} {
    $inst setDoNotTouch 1
    lappend kept $inst
  }
}
foreach path [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max $hold_window] {
  foreach point [get_property $path points] {
    set net [get_nets -quiet -of_objects [get_property $point pin]]
    if {$net eq ""} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $net] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend kept $inst
      }
    }
  }
}
puts "ECO size: [llength $kept] cells kept"

# SIZING AND BUFFER REMOVAL
# Buffers taken out where their driver can take their load, then larger drives: on that path the
# sizing alone found no move. No cell is added. The global router's incremental mode is opened
# first, since its callbacks follow every master swap and crash without it.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}
# The repair's own buffer removal needs trees from the global routes, which this routed database
# does not hold (RSZ-0074), so a buffer comes out here by the routed repair's rule for series
# buffers, with any single load: a buffer on a path under the margin whose only load is one pin,
# with over 30 ps of hold slack through it and its driver within 10 um of its load. The path points
# are read first, since the hold slack asked afterwards frees the paths found before it.
set series {}
set micron [$block getDbUnitsPerMicron]
if {$setup < $margin} {
  set outputs [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
    set slack [get_property $path slack]
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && ![dict exists $outputs [get_full_name $pin]]} {
        dict set outputs [get_full_name $pin] $slack
      }
    }
  }
  dict for {pin_name slack} $outputs {
    set pin [sta::find_pin $pin_name]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[$inst isDoNotTouch] || ![string match BUF* [[$inst getMaster] getName]] || [$inst getName] in $series} {
      continue
    }
    set out [[$inst findITerm Y] getNet]
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    set loads {}
    foreach iterm [$out getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || [llength [$out getBTerms]] > 0 || $driver eq "NULL"} {
      continue
    }
    set load [lindex $loads 0]
    set hold [get_property $pin slack_min]
    lassign [$driver getAvgXY] found dx dy
    lassign [$load getAvgXY] found lx ly
    set distance [expr {(abs($dx - $lx) + abs($dy - $ly)) / double($micron)}]
    if {$hold eq "" || $hold < 30 || $distance > 10} {
      continue
    }
    lappend series [$inst getName]
    puts "ECO size: [$inst getName] [[$inst getMaster] getName] taken out, on a path at [format %.1f $slack] ps,\
      driving [[$load getInst] getName], hold slack through it [format %.1f $hold] ps, [format %.1f $distance] um"
  }
  if {[llength $series] > 0} {
    remove_buffers {*}[get_cells $series]
  }
  puts "ECO size: [llength $series] buffers taken out; setup [sta::time_sta_ui [sta::worst_slack_cmd max]] ps"
  if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $margin} {
    global_route -start_incremental
    repair_timing -setup -sequence sizeup -setup_margin $margin -skip_pin_swap -skip_gate_cloning \
      -skip_buffering -skip_buffer_removal -verbose
  }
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
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts "ECO size end: setup [sta::time_sta_ui [sta::worst_slack_cmd max]] ps, hold [sta::time_sta_ui [sta::worst_slack_cmd min]] ps"

# CHANGED NETS
# Every net of a resized or moved cell loses its wire, for the held-wire round to route.
set nets [dict create]
set changed 0
set listing [open $::env(RESULTS_DIR)/5_4_size.cells.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "ECO size: $name was added"
  }
  if {[dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr changed
  puts "ECO size: $name [lindex [dict get $before $name] 0] -> [[$inst getMaster] getName]"
  puts $listing $name
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
close $listing
foreach net [$block getNets] {
  if {![$net isSpecial] && (![dict exists $pins_before [$net getName]]
      || [dict get $pins_before [$net getName]] ne [net_pins $net])} {
    dict set nets [$net getName] $net
  }
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO size: $changed cells resized or moved, [expr {[dict size $before] - [llength [$block getInsts]]}] buffers taken out,\
  [dict size $nets] nets to route again"
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_4_size_repair.odb
