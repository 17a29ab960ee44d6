set block [ord::get_db_block]
set ::micron [expr {double([$block getDbUnitsPerMicron])}]
set chain_file [file join $::env(RESULTS_DIR) scan_chains.txt]

# A step into a leaf that the clock reaches later costs hold margin, so the leaf order weighs each
# picosecond of such a step like this many microns of wire. A step into another branch of the tree
# (under another clock gate, or between a gated and the ungated branch) shares only the trunk, so
# the derates count over almost all of both clock paths. At FF it needs about 32 ps of hold (90th
# percentile in release 1.2.1), against 20 to 24 ps inside a branch and 31 to 34 ps of clock to Q.
# With the 10 ps repair margin the leaf it steps into must then arrive about 8 ps earlier at FF,
# about 12 ps at the slow corner whose arrivals the order reads. A step inside a branch is charged
# from 0 ps. A backward step along the chain's direction counts twice, which keeps leaves from
# being left behind.
set ::late_step_um_per_ps 4.0
set ::branch_step_free_ps 0.0
set ::cross_step_free_ps -12.0

proc leaf_center {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

proc port_center {block name} {
  set bterm [$block findBTerm $name]
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }
  utl::error FLW 921 "scan_leaf_stitch: port $name has no pin"
}

proc is_repeater {inst} {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  return [expr {$cell != "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
}

# CHAIN FLOPS
# The placement's stitch gives the flops of each clock: chains 0 to 15 on clk, chain 16 on pclk.
set stream [open $chain_file]
set domains [dict create clk {} pclk {}]
while {[gets $stream line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  # Split on blanks, since the names carry backslashes that a Tcl list would take away
  lassign [regexp -all -inline {\S+} $line] chain order name parity clock
  if {[string match scan_out* $name]} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst == "NULL"} {
    utl::error FLW 922 "scan_leaf_stitch: $name of chain $chain not found"
  }
  dict lappend domains $clock $inst
}
close $stream

# LEAVES
# A leaf is the net on the flops' clock pins. A flop left on a trunk net is moved later to the
# nearest leaf buffer of its tree (flow/post_cts.tcl), so it is counted in that leaf here.
set ::leaf_buffers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_leaf_[0-9]+_(.+)$} [$inst getName] -> root]} {
    dict lappend ::leaf_buffers $root $inst
  }
}
proc flop_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  set driver [$net getFirstOutput]
  if {![regexp {^clknet_[0-9_]+_(.+)$} [$net getName] -> root] || ![dict exists $::leaf_buffers $root]
      || ($driver != "NULL" && [string match clkbuf_leaf_* [[$driver getInst] getName]])} {
    return $net
  }
  lassign [$inst getLocation] x y
  set nearest ""
  foreach buffer [dict get $::leaf_buffers $root] {
    lassign [$buffer getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$nearest == "" || $distance < $best} {
      set nearest $buffer
      set best $distance
    }
  }
  return [[$nearest findITerm Y] getNet]
}

# Clock arrival of each leaf, the mean over its flops at the slow corner on placement parasitics
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
# A synchronizer's second stage (data_out of sync_2ff) joins the leaf of its first stage, so that it
# can follow the first stage in the chain even where the tree put it on another leaf.
set first_stages [dict create]
foreach clock {clk pclk} {
  foreach inst [dict get $domains $clock] {
    if {[regexp {^(.*sync)\.stage1} [$inst getName] -> prefix]} {
      dict set first_stages $prefix $inst
    }
  }
}
set leaves [dict create]
foreach clock {clk pclk} {
  foreach inst [dict get $domains $clock] {
    set leader $inst
    if {[regexp {^(.*sync)\.data_out} [$inst getName] -> prefix] && [dict exists $first_stages $prefix]} {
      set leader [dict get $first_stages $prefix]
    }
    dict lappend leaves [[flop_leaf $leader] getName] $inst
  }
}
set flop_arrival [dict create]
foreach pin [get_pins -quiet */CLK] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival != ""} {
    dict set flop_arrival [[sta::sta_to_db_pin $pin] getInst] $arrival
  }
}
set ::leaf_arrival [dict create]
dict for {leaf insts} $leaves {
  set total 0.0
  foreach inst $insts {
    if {![dict exists $flop_arrival $inst]} {
      utl::error FLW 923 "scan_leaf_stitch: no clock arrival at [$inst getName]"
    }
    set total [expr {$total + [dict get $flop_arrival $inst]}]
  }
  dict set ::leaf_arrival $leaf [expr {$total / [llength $insts]}]
}
puts "scan_leaf_stitch: [dict size $leaves] leaves"

# CHAIN ASSIGNMENT
# Leaves are taken from south to north by their centre and cut into 16 chains of equal count. A
# leaf that a cut falls into is split by height, so that each chain holds whole leaves but two.
# A part is (leaf, arrival, flops).
set parts {}
dict for {leaf insts} [dict filter $leaves script {leaf insts} {
  expr {[lsearch -exact [dict get $domains clk] [lindex $insts 0]] >= 0}
}] {
  lassign [leaf_center [lmap inst $insts {$inst findITerm CLK}]] x y
  lappend parts [list $leaf $y [lsort -command {apply {{a b} {
    expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}
  }}} $insts]]
}
set parts [lsort -real -index 1 $parts]
set count [llength [dict get $domains clk]]
set chains [dict create]
set chain 0
set filled 0
foreach part $parts {
  lassign $part leaf y insts
  while {[llength $insts] > 0} {
    set room [expr {($chain + 1) * $count / 16 - $filled}]
    if {$room <= 0 && $chain < 15} {
      incr chain
      continue
    }
    set taken [lrange $insts 0 [expr {min($room, [llength $insts]) - 1}]]
    if {$chain == 15} {
      set taken $insts
    }
    dict lappend chains $chain [list $leaf $taken]
    set insts [lrange $insts [llength $taken] end]
    incr filled [llength $taken]
  }
}
dict set chains 16 {}
dict for {leaf insts} $leaves {
  if {[lsearch -exact [dict get $domains pclk] [lindex $insts 0]] >= 0} {
    dict lappend chains 16 [list $leaf $insts]
  }
}

# Clock gate above a leaf, or - for the ungated branch
proc leaf_branch {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      return "-"
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set input [lindex [lmap iterm [$inst getITerms] { if {[$iterm isInputSignal]} { set iterm } else { continue } }] 0]
    if {$input == "" || [$input getNet] == "NULL"} {
      return "-"
    }
    set net [$input getNet]
  }
  return "-"
}

# LEAF ORDER
# From the end of the chain's band nearest its scan input, each step goes to the leaf of least cost:
# the distance, plus the late-step weight, plus the distance again for a step back.
proc order_leaves {parts west_to_east} {
  set entries {}
  foreach part $parts {
    lassign $part leaf insts
    lassign [leaf_center [lmap inst $insts {$inst findITerm CLK}]] x y
    lappend entries [list $leaf $insts $x $y [dict get $::leaf_arrival $leaf] [leaf_branch [[[lindex $insts 0] findITerm CLK] getNet]]]
  }
  set direction [expr {$west_to_east ? 1 : -1}]
  set entries [lsort -real -index 2 $entries]
  if {!$west_to_east} {
    set entries [lreverse $entries]
  }
  set order [list [lindex $entries 0]]
  set entries [lrange $entries 1 end]
  while {[llength $entries] > 0} {
    lassign [lindex $order end] leaf insts x y arrival branch
    set best ""
    set index 0
    foreach entry $entries {
      lassign $entry next_leaf next_insts next_x next_y next_arrival next_branch
      set free [expr {$next_branch == $branch ? $::branch_step_free_ps : $::cross_step_free_ps}]
      set cost [expr {(abs($next_x - $x) + abs($next_y - $y)) / $::micron
        + $::late_step_um_per_ps * max(0.0, $next_arrival - $arrival - $free)
        + max(0.0, $direction * ($x - $next_x)) / $::micron}]
      if {$best == "" || $cost < $best} {
        set best $cost
        set pick $index
      }
      incr index
    }
    lappend order [lindex $entries $pick]
    set entries [lreplace $entries $pick $pick]
  }
  return $order
}

# Nearest neighbour inside a leaf, from the point where the chain enters it
proc order_flops {insts x y} {
  set order {}
  while {[llength $insts] > 0} {
    set best ""
    set index 0
    foreach inst $insts {
      lassign [$inst getLocation] ix iy
      set distance [expr {abs($ix - $x) + abs($iy - $y)}]
      if {$best == "" || $distance < $best} {
        set best $distance
        set pick $index
      }
      incr index
    }
    set inst [lindex $insts $pick]
    lappend order $inst
    lassign [$inst getLocation] x y
    set insts [lreplace $insts $pick $pick]
  }
  return $order
}

# A synchronizer's second stage (data_out of sync_2ff) follows its first stage, so that the first
# stage's output, which may go metastable, drives no other flop's scan input.
proc follow_first_stages {insts} {
  foreach inst $insts {
    if {![regexp {^(.*sync)\.stage1} [$inst getName] -> prefix]} {
      continue
    }
    set second [lsearch -glob [lmap other $insts {$other getName}] "$prefix.data_out*"]
    if {$second < 0} {
      puts "scan_leaf_stitch: [$inst getName] has its second stage in another part of the chains"
      continue
    }
    set follower [lindex $insts $second]
    set insts [lreplace $insts $second $second]
    set first [lsearch -exact $insts $inst]
    set insts [linsert $insts [expr {$first + 1}] $follower]
  }
  return $insts
}

# CHAIN ORDER
# A chain never ends on a synchronizer's first stage (stage1 of sync_2ff), since the crossing check
# would see the scan output as a second load on it.
set orders [dict create]
set late_steps 0
set leaf_steps 0
set branch_steps 0
foreach chain [lsort -integer [dict keys $chains]] {
  lassign [port_center $block "scan_in\[$chain\]"] in_x in_y
  lassign [port_center $block "scan_out\[$chain\]"] out_x out_y
  set leaf_order [order_leaves [dict get $chains $chain] [expr {$in_x <= $out_x}]]
  set flops {}
  set x $in_x
  set y $in_y
  set previous ""
  foreach entry $leaf_order {
    lassign $entry leaf insts leaf_x leaf_y arrival branch
    if {$previous != ""} {
      incr leaf_steps
      if {$branch != $previous_branch} {
        incr branch_steps
      }
      if {$arrival - $previous > ($branch == $previous_branch ? $::branch_step_free_ps : $::cross_step_free_ps)} {
        incr late_steps
      }
    }
    set previous $arrival
    set previous_branch $branch
    set ordered [follow_first_stages [order_flops $insts $x $y]]
    lassign [[lindex $ordered end] getLocation] x y
    set flops [concat $flops $ordered]
  }
  # The flop that ends the chain is taken from its last leaf, so that the leaf stays one run
  set position [expr {[llength $flops] - 1}]
  set last_leaf_start [expr {[llength $flops] - [llength $ordered]}]
  while {$position >= $last_leaf_start && [regexp {sync\.stage1} [[lindex $flops $position] getName]]} {
    incr position -1
  }
  if {$position < $last_leaf_start} {
    utl::error FLW 926 "scan_leaf_stitch: the last leaf of chain $chain holds only synchronizer first stages"
  }
  if {$position < [llength $flops] - 1} {
    set flop [lindex $flops $position]
    puts "scan_leaf_stitch: chain $chain ends on [$flop getName] instead of a synchronizer's first stage"
    set flops [concat [lreplace $flops $position $position] [list $flop]]
  }
  dict set orders $chain $flops
}
puts "scan_leaf_stitch: $leaf_steps steps between leaves, $branch_steps of them between branches, $late_steps later than their free allowance"

# STITCH
# Each chain runs from the net behind its scan input's port buffer to the port buffer of its scan
# output. The wires and buffers of the placement's stitch that no longer drive anything go.
set loose_nets {}
foreach chain [dict keys $orders] {
  foreach inst [dict get $orders $chain] {
    set si [$inst findITerm SI]
    if {[$si getNet] != "NULL"} {
      lappend loose_nets [[$si getNet] getName]
    }
    $si disconnect
  }
}
set stream [open $chain_file w]
puts $stream "# chain order instance parity clock"
foreach chain [lsort -integer [dict keys $orders]] {
  set flops [dict get $orders $chain]
  set clock [expr {$chain == 16 ? "pclk" : "clk"}]
  set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set loads [lmap iterm [$in_net getITerms] { if {[$iterm isInputSignal]} { set iterm } else { continue } }]
  if {[llength $loads] != 1 || ![is_repeater [[lindex $loads 0] getInst]]} {
    utl::error FLW 924 "scan_leaf_stitch: scan_in\[$chain\] does not drive one port buffer"
  }
  set previous [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  set order 0
  set wire 0
  set point [port_center $block "scan_in\[$chain\]"]
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    puts $stream "$chain $order [$inst getName] [expr {$order % 2}] $clock"
    set location [$inst getLocation]
    set wire [expr {$wire + abs([lindex $location 0] - [lindex $point 0]) + abs([lindex $location 1] - [lindex $point 1])}]
    set point $location
    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if {$previous == "NULL"} {
      set previous [odb::dbNet_create $block "scan_${chain}_$order"]
      $qn connect $previous
    }
    incr order
  }
  set out_driver [[[$block findBTerm "scan_out\[$chain\]"] getNet] getFirstOutput]
  if {$out_driver == "NULL" || ![is_repeater [$out_driver getInst]]} {
    utl::error FLW 925 "scan_leaf_stitch: scan_out\[$chain\] is not driven by a port buffer"
  }
  set out_load [[$out_driver getInst] findITerm A]
  lappend loose_nets [[$out_load getNet] getName]
  $out_load disconnect
  $out_load connect $previous
  puts $stream "$chain $order scan_out\[$chain\] [expr {$order % 2}] $clock"
  puts [format "scan_leaf_stitch: chain %2d on %-4s %4d flops, %s, %.0f um" $chain $clock $order \
    [expr {$order % 2 ? "inverting" : "not inverting"}] [expr {$wire / $::micron}]]
}
close $stream

# Buffers left without a load
# They are only listed here, and flow/cts_stitch.tcl removes them after the repair. The resizer keeps
# its own list of drivers from the tree's repair, and removing cells under it crashed the repair.
set ::stranded_buffers {}
set stranded [dict create]
while {[llength $loose_nets] > 0} {
  set loose_nets [lassign $loose_nets name]
  set net [$block findNet $name]
  if {$net == "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set live [lmap iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![dict exists $stranded [[$iterm getInst] getName]]} { set iterm } else { continue }
  }]
  set driver [$net getFirstOutput]
  if {[llength $live] > 0 || $driver == "NULL" || ![is_repeater [$driver getInst]]} {
    continue
  }
  set inst [$driver getInst]
  if {[dict exists $stranded [$inst getName]]} {
    continue
  }
  dict set stranded [$inst getName] 1
  lappend ::stranded_buffers [$inst getName]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
      lappend loose_nets [[$iterm getNet] getName]
    }
  }
}
puts "scan_leaf_stitch: [llength $::stranded_buffers] buffers of the placement's stitch left without a load, chains written to $chain_file"
