source $::env(SCRIPTS_DIR)/load.tcl
set phase $::env(ECO_PHASE)
set spef $::env(OBJECTS_DIR)/5_4_swap_start.spef
set margin $::env(ECO_CLOSE_SETUP_MARGIN)
set hold_window $::env(ECO_CLOSE_HOLD_WINDOW)

load_design 5_4_hold.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# PARASITICS
if {$phase eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  exit
}
if {$phase ne "swap"} {
  error "ECO pin swap: unknown phase $phase"
}
read_spef $spef

set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts "ECO pin swap start: setup $setup ps, hold [sta::time_sta_ui [sta::worst_slack_cmd min]] ps"

# KEPT CELLS
# As in the last ECO: registers, macros, gates and the tree keep their pins, and so does every cell
# on the nets of hold paths within the window. Only cells that are free here are marked, and the
# marks are cleared before the database is written, so that the spares keep their own and nothing
# else carries one on.
set before [dict create]
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  dict set before $name [lmap iterm [$inst getITerms] {
    set net [$iterm getNet]
    list [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }]
  if {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]
      || [string match clk* $name] || [string match delaybuf* $name] || [string match *_clock_driver $name]
      || $name eq "clock_input"} {
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend kept $inst
    }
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

# SWAP
# Commutative inputs of a cell on a failing path trade nets, which moves the late signal to the
# faster pin. The nets of a swapped cell lose their wires, for the held-wire round to route.
global_route -start_incremental
if {$setup < $margin} {
  repair_timing -setup -sequence swap -setup_margin $margin -verbose
}
set listing [open $::env(RESULTS_DIR)/5_4_swap.cells.txt w]
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set pins [lmap iterm [$inst getITerms] {
    set net [$iterm getNet]
    list [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }]
  if {![dict exists $before $name] || [dict get $before $name] eq $pins} {
    continue
  }
  puts $listing $name
  puts "ECO pin swap: $name [dict get $before $name] -> $pins"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  incr swapped
}
close $listing
if {[llength [$block getInsts]] != [dict size $before]} {
  error "ECO pin swap: the repair added or removed cells"
}
foreach inst $kept {
  $inst setDoNotTouch 0
}
puts "ECO pin swap end: $swapped cells, setup [sta::time_sta_ui [sta::worst_slack_cmd max]] ps,\
  hold [sta::time_sta_ui [sta::worst_slack_cmd min]] ps"
orfs_write_db $::env(RESULTS_DIR)/5_4_swap_moved.odb
