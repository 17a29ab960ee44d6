source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set spef $::env(OBJECTS_DIR)/5_3_fillcell.spef

# PARASITICS
# Extracted in a session of its own, since extraction drops the router's patches from the database
# in memory.
if {$::env(ECO_PHASE) == "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  exit
}
read_spef $spef

# SCAN ENABLE
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# TIMING BEFORE
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
puts "ECO Vt start: setup [sta::time_sta_ui [sta::worst_slack_cmd max]] ps, hold [sta::time_sta_ui [sta::worst_slack_cmd min]] ps"

# VT SWAP
# The routing rounds moved wires of the start's critical paths, and a swap from LVT to SLVT keeps
# every cell's footprint and pins, so the routed wires stay as they are. Registers, macros and
# clock cells keep their masters.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock] || [string match clk* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
# Hold at the fast corner reads about 11 ps better here than in sign-off, which extracts each
# corner on its own, and a faster cell on or beside a hold path takes that margin away. Every cell
# on the nets of hold paths within 20 ps is kept as it is.
set hold_kept 0
foreach path [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 -slack_max 20] {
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
puts "ECO Vt: $hold_kept cells kept on or beside hold paths within 20 ps"

# The global router's database callbacks follow every master swap, and without its routes loaded
# a swap crashes in them, so its incremental mode is opened first. Nothing is routed again.
global_route -start_incremental
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < 0} {
  repair_timing -setup -sequence vt_swap -match_cell_footprint -setup_margin 2 -verbose
}
# SWAPS
# The global router's callbacks drop the routed wires of every net of a swapped cell, so this
# session only records the swaps. A plain database session (flow/eco_vt_apply.py) applies them to
# the routed database, where no callback is attached.
set swapped 0
set listing [open $::env(RESULTS_DIR)/5_4_vt_swaps.txt w]
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] ne [[$inst getMaster] getName]} {
    puts $listing "[$inst getName] [dict get $before [$inst getName]] [[$inst getMaster] getName]"
    incr swapped
  }
}
close $listing
if {[llength [$block getInsts]] != [dict size $before]} {
  error "ECO Vt: the repair added or removed cells"
}

# TIMING AFTER
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
puts "ECO Vt end: $swapped cells swapped, setup [sta::time_sta_ui [sta::worst_slack_cmd max]] ps, hold [sta::time_sta_ui [sta::worst_slack_cmd min]] ps"
