source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_pre_eco.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set spef $::env(OBJECTS_DIR)/5_2_tap_start.spef

# LEAF RETAP
# On the mended RTL's routed database nearly every setup miss (127 of 130 endpoints, down to
# -36.4 ps) starts at the index ingress register u_idx_ingress.main_q, whose key bits reach the
# retry queue's clock gates, the row slots' tag compare and the closed bits. Those registers sit on
# leaves of the register tree at about 249 ps, while the clock gates that they enable see the edge
# at about 160 ps, and the routed repair cannot delay the gates' side within the skew limit: with
# that bound it ended at -19.1 ps. The registers' own data pins have over 200 ps of setup slack.
#
# So a leaf buffer whose flops launch a path under ECO_SETUP_MARGIN ps is moved up one level of the
# tree: its input leaves its parent buffer's net for the net that feeds the parent, and the leaf and
# every flop on it see the edge earlier by the parent's delay (about 40 ps at the slow corner). A
# leaf moves only when every register on it is a flop (no clock gate, no macro) and the setup
# slack at every register on it, less that gain, stays above ECO_SETUP_MARGIN less the delay of
# ECO_SKEW_BUFFERS buffers of ECO_SKEW_STEP ps: a flop that the move leaves short is one that the
# routed repair can delay again at its clock pin, and the move gives it that much room under the
# skew limit. A launching flop on a leaf that cannot move joins the nearest moved leaf within
# 20 um, under the same test for its own data pins.
#
# Hold slack from the moved flops shrinks by about half the gain at the fast corner, and the routed
# repair's hold repair mends it. The tree nets and leaf nets that change lose their wires and the
# held-wire round (flow/eco_route.tcl) routes them again. A flop that joins another leaf splits
# its chain's leaf run, and the routed repair's restitch (flow/scan_restitch.py) groups each chain
# by leaf again.

# PARASITICS
if {$::env(ECO_PHASE) == "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  exit
}
if {$::env(ECO_PHASE) ne "tap"} {
  error "leaf retap: unknown phase $::env(ECO_PHASE)"
}
read_spef $spef
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts "leaf retap start: setup [sta::time_sta_ui [sta::worst_slack_cmd max]] ps, hold [sta::time_sta_ui [sta::worst_slack_cmd min]] ps"

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc sta_pin {iterm} {
  return [sta::find_pin [pin_name $iterm]]
}
proc arrival {iterm} {
  return [get_property [sta_pin $iterm] arrival_max_rise]
}
proc tree_buffer {inst} {
  expr {$inst ne "NULL" && [string match clkbuf_* [$inst getName]]}
}
# Worst setup slack of paths that start at, or end at, the given registers (db instances).
proc launch_slack {insts} {
  set pins [lmap inst $insts {sta_pin [$inst findITerm CLK]}]
  set slack ""
  foreach path [find_timing_paths -path_delay max -from $pins -group_path_count 1] {
    set slack [get_property $path slack]
  }
  return $slack
}
proc capture_slack {insts} {
  set pins {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "CLK"} {
        lappend pins [sta_pin $iterm]
      }
    }
  }
  set slack ""
  foreach path [find_timing_paths -path_delay max -to $pins -group_path_count 1] {
    set slack [get_property $path slack]
  }
  return $slack
}
proc format_slack {slack} {
  expr {$slack eq "" ? "none" : [format %.1f $slack]}
}

set margin $::env(ECO_SETUP_MARGIN)
set recover [expr {$::env(ECO_SKEW_BUFFERS) * $::env(ECO_SKEW_STEP)}]

# LEAVES THAT LAUNCH SHORT PATHS
set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]]} {
    lappend leaves $inst
  }
}
set short [dict create]
foreach leaf_inst $leaves {
  set registers {}
  set plain 1
  foreach iterm [[[$leaf_inst findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
      set plain 0
      continue
    }
    lappend registers [$iterm getInst]
  }
  if {[llength $registers] == 0} {
    continue
  }
  set slack [launch_slack $registers]
  if {$slack ne "" && $slack < $margin} {
    dict set short [$leaf_inst getName] [list $leaf_inst $registers $plain $slack]
  }
}
puts "leaf retap: [dict size $short] of [llength $leaves] leaves launch paths under $margin ps"

# MOVES
set moved [dict create]
set changed_nets [dict create]
set listing {}
set kept {}
dict for {leaf entry} $short {
  lassign $entry leaf_inst registers plain slack
  set leaf_input [input_of $leaf_inst]
  set parent_net [$leaf_input getNet]
  set parent_out [$parent_net getFirstOutput]
  if {!$plain} {
    puts "leaf retap: $leaf kept: it clocks a gate or a macro"
    lappend kept $entry
    continue
  }
  if {$parent_out eq "NULL" || ![tree_buffer [$parent_out getInst]]} {
    puts "leaf retap: $leaf kept: its parent is not a tree buffer"
    lappend kept $entry
    continue
  }
  set parent [$parent_out getInst]
  set parent_input [input_of $parent]
  set grand_net [$parent_input getNet]
  set grand_out [$grand_net getFirstOutput]
  if {$grand_out eq "NULL" || ![tree_buffer [$grand_out getInst]]} {
    puts "leaf retap: $leaf kept: the net above [$parent getName] is not driven by a tree buffer"
    lappend kept $entry
    continue
  }
  set gain [expr {[arrival $leaf_input] - [arrival $parent_input]}]
  set room [capture_slack $registers]
  if {$room ne "" && $room - $gain < $margin - $recover} {
    puts "leaf retap: $leaf kept: [llength $registers] flops, launch slack [format_slack $slack] ps,\
      gain [format %.1f $gain] ps, setup slack at its flops [format_slack $room] ps"
    lappend kept $entry
    continue
  }
  dict set moved $leaf [list $leaf_inst [expr {[arrival [$leaf_inst findITerm Y]] - $gain}] $leaf_input $parent_net $grand_net]
  lappend listing $leaf
  puts "leaf retap: $leaf moved from [$parent_net getName] ([$parent getName]) to [$grand_net getName]\
    ([[$grand_out getInst] getName]): [llength $registers] flops, launch slack [format_slack $slack] ps,\
    gain [format %.1f $gain] ps, setup slack at its flops [format_slack $room] ps"
}

# JOINS
# Every figure is read before any net changes, since a changed net has no parasitics in this
# session: a joining flop's gain is its own arrival less the output arrival of the leaf that it
# joins, less that leaf's gain.
set reach [expr {20 * [$block getDbUnitsPerMicron]}]
set joined 0
set joins {}
foreach entry $kept {
  lassign $entry leaf_inst registers plain slack
  foreach register $registers {
    set launch [launch_slack [list $register]]
    if {$launch eq "" || $launch >= $margin} {
      continue
    }
    lassign [$register getLocation] x y
    set best ""
    dict for {name target} $moved {
      lassign $target target_inst early
      lassign [$target_inst getLocation] tx ty
      set distance [expr {abs($tx - $x) + abs($ty - $y)}]
      if {$distance <= $reach && ($best eq "" || $distance < [lindex $best 1])} {
        set best [list $target_inst $distance $early]
      }
    }
    if {$best eq ""} {
      puts "leaf retap: [$register getName] on [$leaf_inst getName] kept: launch slack [format_slack $launch] ps,\
        no moved leaf within 20 um"
      continue
    }
    lassign $best target_inst distance early
    set own [[$register findITerm CLK] getNet]
    set gain [expr {[arrival [$register findITerm CLK]] - $early}]
    set room [capture_slack [list $register]]
    if {$room ne "" && $room - $gain < $margin - $recover} {
      puts "leaf retap: [$register getName] on [$leaf_inst getName] kept: launch slack [format_slack $launch] ps,\
        gain [format %.1f $gain] ps on [$target_inst getName], setup slack at its pins [format_slack $room] ps"
      continue
    }
    lappend joins [list $register [[$target_inst findITerm Y] getNet]]
    lappend listing [$register getName]
    incr joined
    puts "leaf retap: [$register getName] joins [$target_inst getName] from [$leaf_inst getName]\
      ([format %.1f [expr {$distance / double([$block getDbUnitsPerMicron])}]] um): launch slack\
      [format_slack $launch] ps, gain [format %.1f $gain] ps, setup slack at its pins [format_slack $room] ps"
  }
}

# NET CHANGES
dict for {leaf target} $moved {
  lassign $target leaf_inst early leaf_input parent_net grand_net
  $leaf_input disconnect
  $leaf_input connect $grand_net
  dict set changed_nets [$parent_net getName] $parent_net
  dict set changed_nets [$grand_net getName] $grand_net
}
foreach join $joins {
  lassign $join register target_net
  set clock_pin [$register findITerm CLK]
  set own [$clock_pin getNet]
  $clock_pin disconnect
  $clock_pin connect $target_net
  dict set changed_nets [$own getName] $own
  dict set changed_nets [$target_net getName] $target_net
}

# CHANGED NETS
# The moved leaf buffers and the flops that joined them are listed for the held-wire round, which
# frees held wires over them.
set channel [open $::env(RESULTS_DIR)/5_2_tap.cells.txt w]
foreach name $listing {
  puts $channel $name
}
close $channel
dict for {name net} $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "leaf retap: net $name to route again"
}
puts "leaf retap: [dict size $moved] leaves moved, $joined flops joined them, [dict size $changed_nets] tree nets to route again"
orfs_write_db $::env(RESULTS_DIR)/5_2_tap_moved.odb
