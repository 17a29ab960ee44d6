# POWER ECO: VT SWAP AFTER THE ROUTING ROUND
# The routing round of the dummy loads' clock nets (flow/eco_power.tcl) also routes again every
# held net that touches one of their pins, and a longer wire on a rerouted net can cost setup.
# On release 1.3 it took the port path from pool_ready into u_pool_egress.output_data_q from
# +5.3 to +2.4 ps in the flow's own extraction and to -0.7 ps in sign-off's, which extracts each
# corner on its own. This stage swaps cells of the paths within the margin to their faster twin of
# the same footprint (LVT to SLVT), as the Vt stage after the main route does (flow/eco_vt.tcl), so
# no wire changes. The margin covers the flow's reading against sign-off's.
#
# Phases, one session each (ECO_PHASE):
# - swap:  on 5_5_power.odb, the power stage's result, with the parasitics that its check read
#          (5_5_power.spef): records the swaps in 5_5_power_vt_swaps.txt, which
#          flow/eco_vt_apply.py applies to the routed database;
# - check: on the stage's result 5_route.odb with the same parasitics, since a swap between twins
#          changes no wire: worst slacks, and the stage fails below the margin for setup or below
#          zero for hold.
source $::env(SCRIPTS_DIR)/load.tcl
set phase $::env(ECO_PHASE)
set spef $::env(OBJECTS_DIR)/5_5_power.spef
# Setup margin in the flow's reading (ps)
set margin 8

if {$phase eq "swap"} {
  load_design 5_5_power.odb 5_1_grt.sdc
} elseif {$phase eq "check"} {
  load_design 5_route.odb 5_1_grt.sdc
} else {
  error "ECO power Vt: unknown phase $phase"
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
read_spef $spef
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]

if {$phase eq "check"} {
  puts "ECO power Vt check: setup $setup ps (margin $margin), hold $hold ps"
  if {$setup < $margin || $hold < 0} {
    error "ECO power Vt check: setup below the margin or hold missed"
  }
  exit
}

puts "ECO power Vt start: setup $setup ps, hold $hold ps"
# Registers, macros, clock gates and the clock tree's cells keep their masters.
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
# Every cell on the nets of hold paths within 20 ps keeps its master, since a faster cell there
# takes hold margin away (as in flow/eco_vt.tcl).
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
puts "ECO power Vt: $hold_kept cells kept on or beside hold paths within 20 ps"

# The global router's callbacks follow every master swap and crash without its routes loaded, so
# its incremental mode is opened first. Nothing is routed again: the swaps are only recorded here.
global_route -start_incremental
if {$setup < $margin} {
  repair_timing -setup -sequence vt_swap -match_cell_footprint -setup_margin $margin -verbose
}
set swapped 0
set listing [open $::env(RESULTS_DIR)/5_5_power_vt_swaps.txt w]
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] ne [[$inst getMaster] getName]} {
    puts $listing "[$inst getName] [dict get $before [$inst getName]] [[$inst getMaster] getName]"
    incr swapped
  }
}
close $listing
if {[llength [$block getInsts]] != [dict size $before]} {
  error "ECO power Vt: the repair added or removed cells"
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts "ECO power Vt end: $swapped cells swapped, setup [sta::time_sta_ui [sta::worst_slack_cmd max]] ps,\
  hold [sta::time_sta_ui [sta::worst_slack_cmd min]] ps"
