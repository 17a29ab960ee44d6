source $::env(SCRIPTS_DIR)/load.tcl
set phase $::env(ECO_PHASE)
set spef $::env(OBJECTS_DIR)/5_4_swap.spef
# Margins in the flow's own reading (ps), set in the Makefile from the correlation of the flow's
# slacks with sign-off's on the routed database.
set margin $::env(ECO_CLOSE_SETUP_MARGIN)
set hold_window $::env(ECO_CLOSE_HOLD_WINDOW)

if {$phase eq "check"} {
  load_design 5_route.odb 5_1_grt.sdc
} else {
  load_design 5_4_size.odb 5_1_grt.sdc
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# PARASITICS
# Extracted in a session of their own, since extraction drops the router's patches from the
# database in memory. A swap between twins of one footprint changes no wire, so the check reads
# the same file.
if {$phase eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  exit
}
read_spef $spef

# PORT BUDGETS
# The constraints are read again over the parasitics. Each port budget takes its reference register
# from the clock arrivals at the moment the constraints are read, and the stage's SDC was written
# with the reference of the tree's placement estimate. On release 1.3's final layout that read every
# pool_ready path 6.5 ps better than sign-off, and with the constraints read after the parasitics the
# flow's extraction met sign-off within 0.1 ps over its worst 1000 endpoints.
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]

if {$phase eq "check"} {
  puts "ECO close check: setup $setup ps (margin $margin), hold $hold ps"
  if {$setup < $margin || $hold < 0} {
    error "ECO close check: setup below the margin or hold missed"
  }
  exit
}
if {$phase ne "swap"} {
  error "ECO close: unknown phase $phase"
}

# VT SWAP
# Cells of the paths within the margin go to their SLVT twin of the same footprint, so the routed
# wires stay. Registers, macros, clock gates and the tree's cells keep their masters.
puts "ECO close start: setup $setup ps, hold $hold ps"
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]
      || [string match clk* $name] || [string match delaybuf* $name] || [string match *_clock_driver $name]
      || $name eq "clock_input"} {
    $inst setDoNotTouch 1
  }
}

# Every cell on the nets of hold paths within the window keeps its master, since a faster cell
# there takes hold margin away, and the flow reads hold at the fast corner better than sign-off.
set hold_kept 0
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
        incr hold_kept
      }
    }
  }
}
puts "ECO close: $hold_kept cells kept on or beside hold paths within $hold_window ps"

# The global router's callbacks follow every master swap and crash without its routes loaded, so
# its incremental mode is opened first. Nothing is routed again: the swaps are only recorded here,
# and flow/eco_vt_apply.py applies them to the routed database.
global_route -start_incremental
if {$setup < $margin} {
  repair_timing -setup -sequence vt_swap -match_cell_footprint -setup_margin $margin -verbose
}
set swapped 0
set listing [open $::env(RESULTS_DIR)/5_5_close_swaps.txt w]
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] ne [[$inst getMaster] getName]} {
    puts $listing "[$inst getName] [dict get $before [$inst getName]] [[$inst getMaster] getName]"
    incr swapped
  }
}
close $listing
if {[llength [$block getInsts]] != [dict size $before]} {
  error "ECO close: the repair added or removed cells"
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts "ECO close end: $swapped cells swapped, setup [sta::time_sta_ui [sta::worst_slack_cmd max]] ps,\
  hold [sta::time_sta_ui [sta::worst_slack_cmd min]] ps"
