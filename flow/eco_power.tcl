# POWER ECO: DUMMY CLOCK LOADS
# The tree builder hangs dummy loads (clkload*, inverters with a free output) on clock nets to even
# out the load of the buffers that drive them. Each dummy switches with the clock and loads its
# driver, and release 1.3's record run gives them 0.22 mW of their own. Timing is judged on the
# routed tree, so a dummy whose removal costs no path near its limit is taken out, and the nets that
# it hung on are routed again (flow/eco_route.tcl).
#
# Phases, one session each (ECO_PHASE):
# - extract: parasitics of the routed database 5_4_vt.odb;
# - before:  the slack of every endpoint within the window, at both corners and with scan_en free,
#            so that functional and shift paths are both seen;
# - select:  the same with every dummy taken out; a dummy stays where an endpoint within the window
#            loses more than the allowance and the launch or capture flop of its worst path lies in
#            the dummy's clock cone. Writes the dummies to remove;
# - recheck: parasitics of the stage's result 5_route.odb;
# - check:   worst slacks of that result, and the stage fails on a setup or hold miss.
source $::env(SCRIPTS_DIR)/load.tcl
set phase $::env(ECO_PHASE)
set results $::env(RESULTS_DIR)
set spef $::env(OBJECTS_DIR)/5_4_vt.spef
set result_spef $::env(OBJECTS_DIR)/5_5_power.spef
# Endpoints within this many ps of their limit are watched, and a loss of more than the allowance
# keeps the dummies of the path's clock cones. The flow's single extraction reads hold at the fast
# corner some ps better than sign-off, which the window covers.
set window 25
set allowance 0.5

if {$phase in {recheck check}} {
  load_design 5_route.odb 5_1_grt.sdc
} else {
  load_design 5_4_vt.odb 5_1_grt.sdc
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc dummies {block} {
  lmap inst [$block getInsts] {
    if {![string match clkload* [$inst getName]]} continue
    set inst
  }
}

# Slack (ps) and pin of each endpoint within the window, worst over both corners.
proc endpoint_slacks {window} {
  set slacks [dict create]
  foreach side {max min} {
    foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max $window] {
      set pin [get_property $path endpoint]
      dict set slacks "$side [get_full_name $pin]" [list [get_property $path slack] $pin]
    }
  }
  return $slacks
}

proc scan_enable_free {} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
}

# PARASITICS
# Extracted in a session of their own, since extraction drops the router's patches from the
# database in memory.
if {$phase in {extract recheck}} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef [expr {$phase eq "extract" ? $spef : $result_spef}]
  exit
}

if {$phase eq "check"} {
  # The stage's own reading. Sign-off extracts each corner on its own and judges the result.
  read_spef $result_spef
  scan_enable_free
  set left [llength [dummies $block]]
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  puts "ECO power check: $left dummy loads left, setup $setup ps, hold $hold ps"
  if {$setup < 0 || $hold < 0} {
    error "ECO power check: timing missed after the dummy loads were removed"
  }
  exit
}

if {$phase eq "before"} {
  read_spef $spef
  scan_enable_free
  set channel [open $results/5_4_power_before.txt w]
  dict for {key value} [endpoint_slacks $window] {
    puts $channel "$key [lindex $value 0]"
  }
  close $channel
  puts "ECO power before: [llength [dummies $block]] dummy loads,\
    setup [sta::time_sta_ui [sta::worst_slack_cmd max]] ps, hold [sta::time_sta_ui [sta::worst_slack_cmd min]] ps"
  exit
}

if {$phase ne "select"} {
  error "ECO power: unknown phase $phase"
}

# CLOCK CONES
# The registers and macros below each dummy's net: a load taken off a net speeds the cell that
# drives it, and so every clock pin that this net reaches through buffers, inverters and clock gates.
proc cone {net} {
  set found {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      # A clock gate passes the clock on to the registers behind it.
      if {([$master isSequential] && ![string match ICG* [$master getName]]) || [$master isBlock]} {
        lappend found [$inst getName]
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  return $found
}

set below [dict create]
set all {}
foreach inst [dummies $block] {
  set name [$inst getName]
  lappend all $name
  set net [[$inst findITerm A] getNet]
  if {$net eq "NULL"} {
    error "ECO power: $name has no input net"
  }
  foreach sink [cone $net] {
    dict lappend below $sink $name
  }
}
puts "ECO power select: [llength $all] dummy loads above [dict size $below] registers and macros"

# TIMING WITHOUT THE DUMMIES
# Taken out before the parasitics are read, so that the timer never sees them.
foreach inst [dummies $block] {
  odb::dbInst_destroy $inst
}
read_spef $spef
scan_enable_free
set after [endpoint_slacks $window]
set before [dict create]
foreach line [split [string trim [read [set channel [open $results/5_4_power_before.txt]]]] "\n"] {
  lassign $line side pin slack
  dict set before "$side $pin" $slack
}
close $channel

# The database's name of a pin's cell, as the clock cones hold it.
proc instance_of {pin} {
  if {[$pin is_top_level_port]} {
    return ""
  }
  [sta::sta_to_db_inst [$pin instance]] getName
}

set kept [dict create]
set losses 0
dict for {key value} $after {
  lassign $key side name
  lassign $value slack pin
  set was [expr {[dict exists $before $key] ? [dict get $before $key] : $window}]
  if {$slack - $was >= -$allowance} continue
  incr losses
  set path [lindex [find_timing_paths -path_delay $side -to $pin -group_path_count 1 -endpoint_path_count 1] 0]
  set ends [list [instance_of [get_property $path startpoint]] [instance_of [get_property $path endpoint]]]
  set cause {}
  foreach end $ends {
    if {$end ne "" && [dict exists $below $end]} {
      foreach dummy [dict get $below $end] {
        dict set kept $dummy 1
        lappend cause $dummy
      }
    }
  }
  puts "ECO power select: $side $name from [format %.1f $was] to [format %.1f $slack] ps, keeps [lsort -unique $cause]"
}

set removed [lmap name $all {
  if {[dict exists $kept $name]} continue
  set name
}]
set channel [open $results/5_4_power_removed.txt w]
puts $channel [join $removed "\n"]
close $channel
puts "ECO power select: $losses endpoints within $window ps lose more than $allowance ps;\
  [dict size $kept] dummy loads kept, [llength $removed] to remove"
