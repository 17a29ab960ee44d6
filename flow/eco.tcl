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
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts "ECO start: setup $setup_slack ps, hold $hold_slack ps"

# ROUTING CHANGES
# The round below (repair, routing the changed nets again) stopped in detailed routing with DRT-1231
# on a scan enable pin of an untouched flop beside a new buffer. Until the neighbours' nets are
# routed again too, the ECO only renames nets, which needs no routing.
set reroute 0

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

if {!$reroute} {
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
  exit
}

# CELLS BEFORE
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
# The repair below legalizes through the detailed placer, which must have run once in the session
# (it moves nothing here).
detailed_placement
global_route -start_incremental

# REPAIR
# Hold first, then setup without giving hold back.
if {$hold_slack < 0} {
  repair_timing -hold -hold_margin 3 -verbose
}
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < 0} {
  repair_timing -setup -setup_margin 2 -verbose
}
detailed_placement
check_placement -verbose

# CHANGED NETS
# The router keeps every wire that a net already has, so the nets of each added, resized or moved
# cell lose theirs and are routed again.
set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
puts "ECO: [dict size $nets] nets to route again"
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# DETAILED ROUTE
set route_args [list -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args
if {![design_is_routed]} {
  error "ECO: nets left unrouted"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
