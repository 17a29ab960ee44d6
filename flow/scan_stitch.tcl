set block [ord::get_db_block]

proc scan_is_repeater { master } {
  set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
  if { $cell == "" } {
    return 0
  }
  return [expr { [get_property $cell is_buffer] || [get_property $cell is_inverter] }]
}

proc scan_is_inverter { master } {
  set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
  return [expr { $cell != "" && [get_property $cell is_inverter] }]
}

proc scan_driver { net } {
  return [$net getFirstOutput]
}

proc scan_input_port { net } {
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      return [$bterm getName]
    }
  }
  return ""
}

proc scan_driver_pin { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc scan_data_input { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

# Clock domain of a clock pin: the input port reached back through
# buffers, inverters and clock gates. Nets are cached, since every flop
# behind one gate shares the walk.
proc scan_clock_port { net } {
  global scan_clock_cache
  if { [info exists scan_clock_cache($net)] } {
    return $scan_clock_cache($net)
  }
  set port ""
  set driver "NULL"
  if { $net != "NULL" } {
    set port [scan_input_port $net]
    set driver [scan_driver $net]
  }
  if { $port == "" && $driver != "NULL" } {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if { [string match ICG* [$master getName]] } {
      set port [scan_clock_port [[$inst findITerm CLK] getNet]]
    } elseif { [scan_is_repeater $master] } {
      set port [scan_clock_port [[scan_data_input $inst] getNet]]
    }
  }
  set scan_clock_cache($net) $port
  return $port
}

# First stage of a synchronizer: the D cone starts at a register of the
# other clock and at no register of its own clock (ports such as test_mode
# may gate it). Held data taken across the crossing always has an enable
# from its own clock, so it does not count. A first stage must not drive a
# scan output, because the crossing check would see a second load on it.
proc scan_takes_crossing { flop clock } {
  set foreign 0
  set nets [list [[$flop findITerm D] getNet]]
  set seen {}
  while { [llength $nets] > 0 } {
    set nets [lassign $nets net]
    if { $net == "NULL" || [dict exists $seen $net] } {
      continue
    }
    dict set seen $net 1
    set driver [scan_driver $net]
    if { $driver == "NULL" } {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if { [$master isSequential] || [$master isBlock] } {
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] && [string match -nocase *clk* [[$iterm getMTerm] getName]] } {
          set source [scan_clock_port [$iterm getNet]]
          if { $source == $clock } {
            return 0
          }
          if { $source != "" } {
            set foreign 1
          }
        }
      }
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        lappend nets [$iterm getNet]
      }
    }
  }
  return $foreign
}

proc scan_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Chain order: columns across the band, up one column and down the next.
# The column width balances the vertical runs against the horizontal
# steps between neighbours in a column.
proc scan_order { flops west_to_east } {
  set entries [lmap flop $flops { list $flop {*}[scan_center $flop] }]
  set xs [lmap entry $entries { lindex $entry 1 }]
  set ys [lmap entry $entries { lindex $entry 2 }]
  set x_min [tcl::mathfunc::min {*}$xs]
  set length [expr { [tcl::mathfunc::max {*}$xs] - $x_min + 1 }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1 }]
  set column [expr { max(1, int(sqrt(2.0 * $length * $height / [llength $flops]))) }]
  set keyed {}
  foreach entry $entries {
    lassign $entry flop x y
    set index [expr { ($x - $x_min) / $column }]
    if { !$west_to_east } {
      set index [expr { -$index }]
    }
    lappend keyed [list $flop $index [expr { $index % 2 ? -$y : $y }]]
  }
  set keyed [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]
  return [lmap entry $keyed { lindex $entry 0 }]
}

proc scan_pin_center { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    return ""
  }
  foreach bpin [$bterm getBPins] {
    if { [$bpin getPlacementStatus] != "NONE" } {
      set box [$bpin getBBox]
      return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    }
  }
  return ""
}

# A chain runs from its scan_in pin towards its scan_out pin, or west to
# east while the pins are not yet placed.
proc scan_direction { block chain } {
  set in [scan_pin_center $block "scan_in\[$chain\]"]
  set out [scan_pin_center $block "scan_out\[$chain\]"]
  return [expr { $in == "" || $out == "" || [lindex $in 0] <= [lindex $out 0] }]
}

proc scan_port_net { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 911 "scan_stitch: port $name not found"
  }
  set net [$bterm getNet]

  # An input buffer from buffer_ports drives nothing before the stitch, so
  # the chain joins behind it.
  while { 1 } {
    set loads [lmap iterm [$net getITerms] { if { [$iterm isInputSignal] } { set iterm } else { continue } }]
    if { [llength $loads] != 1 } {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if { ![scan_is_repeater [$inst getMaster]] || [scan_is_inverter [$inst getMaster]] } {
      break
    }
    set output [scan_driver_pin $inst]
    if { [$output getNet] == "NULL" } {
      $output connect [odb::dbNet_create $block "[regsub -all {[][]} $name _]scan"]
    }
    set net [$output getNet]
  }
  return $net
}

proc scan_output_net { block flop chain order } {
  set qn [$flop findITerm QN]
  set net [$qn getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "scan_${chain}_$order"]
    $qn connect $net
  }
  return $net
}

# SCAN FLOPS AND CLOCK DOMAINS
set domains {}
set unplaced 0
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  if { ![$inst isPlaced] } {
    incr unplaced
  }
  set clock [scan_clock_port [[$inst findITerm CLK] getNet]]
  if { $clock != "clk" && $clock != "pclk" } {
    utl::error FLW 912 "scan_stitch: [$inst getName] is clocked from '$clock', not clk or pclk"
  }
  dict lappend domains $clock $inst
}
if { $unplaced > 0 } {
  utl::error FLW 913 "scan_stitch: $unplaced scan flops are not placed"
}

# CHAIN ASSIGNMENT
# Chains 0 to 15 take the clk flops in 16 horizontal bands of equal count
# from south to north, chain 16 takes every pclk flop.
set chains {}
set clk_flops [lmap entry [lsort -integer -index 1 [lmap flop [dict get $domains clk] {
  list $flop [lindex [scan_center $flop] 1]
}]] { lindex $entry 0 }]
set count [llength $clk_flops]
for { set chain 0 } { $chain < 16 } { incr chain } {
  set first [expr { $chain * $count / 16 }]
  set last [expr { ($chain + 1) * $count / 16 - 1 }]
  set flops [scan_order [lrange $clk_flops $first $last] [scan_direction $block $chain]]
  dict set chains $chain [list clk $flops]
}
dict set chains 16 [list pclk [scan_order [dict get $domains pclk] [scan_direction $block 16]]]

# CHAIN ENDS
foreach chain [dict keys $chains] {
  lassign [dict get $chains $chain] clock flops
  set position [expr { [llength $flops] - 1 }]
  while { $position >= 0 && [scan_takes_crossing [lindex $flops $position] $clock] } {
    incr position -1
  }
  if { $position < 0 } {
    utl::error FLW 914 "scan_stitch: chain $chain has no flop that can end it"
  }
  if { $position < [llength $flops] - 1 } {
    set flop [lindex $flops $position]
    puts "scan_stitch: chain $chain ends on [$flop getName] instead of a crossing's first stage"
    set flops [concat [lreplace $flops $position $position] [list $flop]]
    dict set chains $chain [list $clock $flops]
  }
}

# STITCH
set scan_en_net [scan_port_net $block scan_en]
set chain_file [file join $::env(RESULTS_DIR) scan_chains.txt]
set stream [open $chain_file w]
puts $stream "# chain order instance parity clock"
foreach chain [dict keys $chains] {
  lassign [dict get $chains $chain] clock flops
  set previous [scan_port_net $block "scan_in\[$chain\]"]
  set order 0
  set points [list [scan_pin_center $block "scan_in\[$chain\]"]]
  foreach flop $flops {
    set si [$flop findITerm SI]
    set se [$flop findITerm SE]
    $si disconnect
    $si connect $previous
    $se disconnect
    $se connect $scan_en_net
    puts $stream "$chain $order [$flop getName] [expr { $order % 2 }] $clock"
    lappend points [scan_center $flop]
    set previous [scan_output_net $block $flop $chain $order]
    incr order
  }

  # Scan output: the RTL ties it low. Walk back from the port through any
  # port buffers to the tie cell and hand its load to the chain end.
  set port "scan_out\[$chain\]"
  set bterm [$block findBTerm $port]
  if { $bterm == "NULL" } {
    utl::error FLW 915 "scan_stitch: port $port not found"
  }
  set load $bterm
  set net [$bterm getNet]
  set parity [expr { $order % 2 }]
  while { 1 } {
    set driver [scan_driver $net]
    if { $driver == "NULL" } {
      break
    }
    set master [[$driver getInst] getMaster]
    if { [string match TIE* [$master getName]] } {
      break
    }
    if { ![scan_is_repeater $master] || [llength [$net getITerms]] + [llength [$net getBTerms]] != 2 } {
      utl::error FLW 916 "scan_stitch: $port is driven by [[$driver getInst] getName], expected a tie cell"
    }
    if { [scan_is_inverter $master] } {
      set parity [expr { 1 - $parity }]
    }
    set load [scan_data_input [$driver getInst]]
    set net [$load getNet]
  }
  $load disconnect
  $load connect $previous
  if { $driver != "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] == 1 } {
    odb::dbInst_destroy [$driver getInst]
  }
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] == 0 } {
    odb::dbNet_destroy $net
  }
  puts $stream "$chain $order $port $parity $clock"

  # Wire estimate, pins included once placed
  lappend points [scan_pin_center $block $port]
  set wire 0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    if { $from != "" && $to != "" } {
      incr wire [expr { abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1]) }]
    }
  }
  puts [format "scan_stitch: chain %2d on %-4s %4d flops, %s, %.0f um" $chain $clock $order \
    [expr { $parity ? "inverting" : "not inverting" }] [expr { double($wire) / [$block getDbUnitsPerMicron] }]]
}
close $stream

# SCAN TIE
set tie_inst [$block findInst scan_tie_lo]
if { $tie_inst != "NULL" } {
  set tie_net [[scan_driver_pin $tie_inst] getNet]
  if { [llength [$tie_net getITerms]] > 1 } {
    utl::error FLW 917 "scan_stitch: [expr { [llength [$tie_net getITerms]] - 1 }] pins still on the scan tie"
  }
  odb::dbInst_destroy $tie_inst
  odb::dbNet_destroy $tie_net
}
puts "scan_stitch: [dict size $chains] chains written to $chain_file"

# PORT BUFFERS
# The port buffering before placement skips scan outputs driven by a tie and scan inputs that drive
# nothing yet, so a stitched chain can reach its port directly. Each such port gets a buffer at its pin.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set core [$block getCoreArea]
set buffered 0
foreach chain [dict keys $chains] {
  foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [scan_is_repeater [[[lindex $iterms 0] getInst] getMaster]]
        && ![scan_is_inverter [[[lindex $iterms 0] getInst] getMaster]]} {
      continue
    }
    set label [regsub -all {[][]} $port _]
    set buffer [odb::dbInst_create $block $buffer_master ${label}buffer]
    set inner [odb::dbNet_create $block ${label}buffered]
    if {[$bterm getIoType] == "INPUT"} {
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $inner
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
    } else {
      $bterm disconnect
      $bterm connect $inner
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
    }
    lassign [scan_pin_center $block $port] x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr buffered
  }
}
puts "scan_stitch: $buffered scan ports buffered"
