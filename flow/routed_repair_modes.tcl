source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_tap.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set spef $::env(OBJECTS_DIR)/5_2_tap.spef

# PARASITICS
# Extraction drops the router's patches from the database in memory, so the routed database is
# extracted in a session of its own, and the repair session reads it back from SPEF.
if {$::env(ECO_PHASE) == "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  exit
}
read_spef $spef

# PORT BUDGETS
# Read again over the parasitics, as sign-off reads them, since each port budget takes its
# reference register from the clock arrivals at the moment the constraints are read. They leave
# test_mode and scan_en free, so the hold repair sees every mode's paths.
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]

# TIMING BEFORE
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators -digits 1
puts "ECO repair start: setup [sta::time_sta_ui [sta::worst_slack_cmd max]] ps, hold [sta::time_sta_ui [sta::worst_slack_cmd min]] ps"

# CELLS BEFORE
# Every cell is locked, so that only cells that the repair adds or resizes move in legalization.
# Clock cells (the tree's buffers, its delay buffers, the read clock drivers and the clock input)
# are kept as they are, and the spares keep their own dont_touch. Registers, clock gates
# and macros stay free for hold buffers at their pins: no scan flop or gate can change master, since
# SDF* and ICG* are among the cells the flow does not use, and on release 2.1's routed database a
# register under dont_touch left the hold repair of a scan input without a load to buffer (RSZ-3009).
# Each cell's master and place, and the pins of each net, are kept, so that a net whose pins change
# (a clock pin moved behind a skew buffer, a load moved behind a hold buffer) is found as well as an
# added, resized or moved cell.
proc cell_state {inst} {
  list [[$inst getMaster] getName] [$inst getLocation]
}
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
set before [dict create]
set kept {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
  set master [$inst getMaster]
  set name [$inst getName]
  if {![$inst isDoNotTouch] && ![$master isBlock] && ([string match clk* $name] || [string match delaybuf* $name]
      || [string match *_clock_driver $name] || $name eq "clock_input")} {
    $inst setDoNotTouch 1
    lappend kept $inst
  }
}

# SERIES BUFFERS
# On the mended RTL's routed database, after the leaf retap, every path under the margin ran from
# a lookup macro's read data through one compare cone, whose fanout the earlier repairs had built
# with two buffers in series that each drive a single buffer (rebuffer15737 and rebuffer13133,
# about 34 ps at the slow corner, with 157 ps of hold slack behind them). Such a buffer on a path
# under ECO_SETUP_MARGIN ps comes out, and its driver drives its load, where its only load is a
# buffer or an inverter, the hold slack through it is over 30 ps, and its driver and its load lie
# within 10 um of each other. The joined net has no parasitics in this session: the held-wire
# round routes it and the Vt stage reads it extracted.
# The path points are read first and kept as pin names with their path's slack, since a pin's hold
# slack is asked afterwards and that search frees the paths found before it.
set series {}
set micron [$block getDbUnitsPerMicron]
set outputs [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $::env(ECO_SETUP_MARGIN)] {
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
  set in [[$inst findITerm A] getNet]
  set loads {}
  foreach iterm [$out getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || [llength [$out getBTerms]] > 0} {
    continue
  }
  set load [lindex $loads 0]
  if {![regexp {^(BUF|INV)} [[[$load getInst] getMaster] getName]]} {
    continue
  }
  set driver [$in getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set hold [get_property $pin slack_min]
  lassign [$driver getAvgXY] found dx dy
  lassign [$load getAvgXY] found lx ly
  set distance [expr {(abs($dx - $lx) + abs($dy - $ly)) / double($micron)}]
  if {$hold eq "" || $hold < 30 || $distance > 10} {
    continue
  }
  lappend series [$inst getName]
  puts "ECO series: [$inst getName] [[$inst getMaster] getName] on a path at [format %.1f $slack] ps,\
    driving [[$load getInst] getName], hold slack through it [format %.1f $hold] ps, [format %.1f $distance] um"
}
if {[llength $series] > 0} {
  remove_buffers {*}[get_cells $series]
}
puts "ECO series: [llength $series] buffers taken out; setup [sta::time_sta_ui [sta::worst_slack_cmd max]] ps,\
  hold [sta::time_sta_ui [sta::worst_slack_cmd min]] ps"

# USEFUL SKEW
# A clock gate's enable is checked at the gate's own clock pin, which the tree reaches about 100 ps
# ahead of the registers behind it, and on release 2.1's first routed database the retry queue's
# gates held the worst setup slack (-14.5 ps). Where a gate or a register misses ECO_SETUP_MARGIN at
# its enable or data pin, its clock pin is moved behind up to ECO_SKEW_BUFFERS buffers of its own,
# which delay it and everything it clocks. That is taken only where the other side has room for
# it: the paths launched by the register (or by every register behind the gate) keep 20 ps of setup
# slack over the margin beyond the delay, and the hold slack at those registers' data pins and at
# the gate's enable keeps 20 ps beyond the delay at the fast corner. The delay of one buffer is
# taken as ECO_SKEW_STEP ps for the count of buffers and for this test. Scan inputs are left out of it, since a scan link keeps
# only 10 to 17 ps of hold and would bar every register, and the hold repair below and the hold
# round after the Vt stage mend what the added delay takes from them.
proc pin_of {cell lib_pin} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq $lib_pin} {
      return $pin
    }
  }
  return ""
}
proc worst_slack {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}
# Registers behind a clock gate, through the buffers of its gated tree.
proc gated_registers {gate} {
  set registers {}
  set front [list [[sta::sta_to_db_inst $gate] findITerm GCLK]]
  while {[llength $front] > 0} {
    set front [lassign $front iterm]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {[$load getIoType] ne "INPUT"} {
        continue
      }
      set inst [$load getInst]
      if {[[$inst getMaster] isSequential]} {
        lappend registers [get_cells [$inst getName]]
      } else {
        foreach out [$inst getITerms] {
          if {[$out getIoType] eq "OUTPUT"} {
            lappend front $out
          }
        }
      }
    }
  }
  return $registers
}
# The clock's skew stays within its limit: a register's clock arrival at the slow corner, with the
# added delay and 5 ps more, stays within ECO_SKEW_ROOM ps of the latest arrival among the registers
# and macros that clk reaches, and within ECO_SKEW_LIMIT ps of the earliest. The second bound came
# after the mended RTL's layout, where the first alone let 721 registers end up to 91.1 ps after
# the lookup macros' read clock. For these bounds the added delay is ECO_SKEW_DELAY ps a buffer:
# on that layout one buffer with its wires added 19 to 26 ps at the slow corner in the clock
# report's reading, which has no derate, and this session reads 5% more on the late side. These
# arrivals carry the constraints' derate, so the span that this session reads is a little wider
# than the clock report's for the same pins (80.7 ps against 76.9 ps on that routed database).
proc clock_arrival {pins {pick max}} {
  set found ""
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && ($found eq "" || ($pick eq "max" ? $arrival > $found : $arrival < $found))} {
      set found $arrival
    }
  }
  return [expr {$found eq "" ? 0 : $found}]
}
set latest_arrival [clock_arrival [all_registers -clock clk -clock_pins]]
set earliest_arrival [clock_arrival [all_registers -clock clk -clock_pins] min]
puts "ECO skew: clock arrivals of clk [format %.1f $earliest_arrival] to [format %.1f $latest_arrival] ps"
set setup_margin $::env(ECO_SETUP_MARGIN)
set skew_step $::env(ECO_SKEW_STEP)
set skew_room $::env(ECO_SKEW_ROOM)
set skew_limit $::env(ECO_SKEW_LIMIT)
set skew_delay $::env(ECO_SKEW_DELAY)
set skew_cell BUFx2_ASAP7_75t_L
set skewed 0
set skew_buffers {}
set candidates [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $setup_margin] {
  set pin [get_property $path endpoint]
  if {[get_property $pin lib_pin_name] ni {ENA D}} {
    continue
  }
  set cell [get_cells -of_objects $pin]
  set name [get_full_name $cell]
  if {![dict exists $candidates $name]} {
    dict set candidates $name [list $cell $pin [get_property $path slack]]
  }
}
dict for {name entry} $candidates {
  lassign $entry cell pin slack
  set buffers [expr {int(ceil(($setup_margin - $slack) / double($skew_step)))}]
  if {$buffers > $::env(ECO_SKEW_BUFFERS)} {
    puts "ECO skew: $name at [format %.1f $slack] ps needs more than $::env(ECO_SKEW_BUFFERS) buffers, left to sizing"
    continue
  }
  set delay [expr {$buffers * $skew_step}]
  if {[get_property $pin lib_pin_name] eq "ENA"} {
    set registers [gated_registers $cell]
    set hold_pins [list $pin]
  } else {
    set registers [list $cell]
    set hold_pins {}
  }
  foreach register $registers {
    set data [pin_of $register D]
    if {$data ne ""} {
      lappend hold_pins $data
    }
  }
  set arrival [clock_arrival [lmap register $registers {pin_of $register CLK}]]
  while {$buffers > 0 && ($arrival + $buffers * $skew_delay + 5 > $latest_arrival + $skew_room
                          || $arrival + $buffers * $skew_delay + 5 > $earliest_arrival + $skew_limit)} {
    incr buffers -1
  }
  if {$buffers == 0} {
    puts "ECO skew: $name at [format %.1f $slack] ps left to sizing: clock arrival [format %.1f $arrival] ps"
    continue
  }
  set delay [expr {$buffers * $skew_step}]
  set launch [worst_slack -path_delay max -from $registers]
  set hold [worst_slack -path_delay min -to $hold_pins]
  if {$launch < $delay + $setup_margin + 20 || $hold < $delay + 20} {
    puts "ECO skew: $name at [format %.1f $slack] ps left to sizing: launch slack [format %.1f $launch] ps,\
      hold slack [format %.1f $hold] ps against $delay ps"
    continue
  }
  set clock_pin [pin_of $cell CLK]
  set location [[[sta::sta_to_db_inst $cell] findITerm CLK] getAvgXY]
  set micron [$block getDbUnitsPerMicron]
  for {set n 0} {$n < $buffers} {incr n} {
    set buffer_name skew_buffer_$skewed
    insert_buffer -buffer_cell $skew_cell -load_pins [list $clock_pin] -buffer_name $buffer_name \
      -net_name skew_net_$skewed \
      -location [list [expr {[lindex $location 1] / double($micron)}] [expr {[lindex $location 2] / double($micron)}]]
    lappend skew_buffers $buffer_name
    incr skewed
  }
  puts "ECO skew: $name at [format %.1f $slack] ps: $buffers buffers at its clock pin ([llength $registers] registers,\
    launch slack [format %.1f $launch] ps, hold slack [format %.1f $hold] ps)"
}
puts "ECO skew: $skewed buffers; setup [sta::time_sta_ui [sta::worst_slack_cmd max]] ps,\
  hold [sta::time_sta_ui [sta::worst_slack_cmd min]] ps"

# SETUP REPAIR
# Sizing alone: each move changes a master and leaves every net as it is, so the extracted
# parasitics still hold for the paths that the repair reads, and the nets of a resized cell are
# routed again in the held-wire round. Buffering, buffer removal, cloning and pin swaps would change
# nets whose parasitics the session no longer has, and the rebuffering of the first attempt on this
# database stopped with RSZ-0074 (no tree from the global routes). The global router's incremental
# mode is opened first, since its callbacks follow every master swap and crash without it. Cells on
# or beside hold paths within ECO_HOLD_WINDOW ps keep their masters for this repair, since a faster
# cell there takes the fast corner's hold margin away. The margin (ECO_SETUP_MARGIN ps) leaves room
# for the new routes of the resized cells' nets.
set hold_window $::env(ECO_HOLD_WINDOW)
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $setup_margin} {
  set hold_kept {}
  foreach path [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
      -slack_max $hold_window] {
    foreach point [get_property $path points] {
      set net [get_nets -quiet -of_objects [get_property $point pin]]
      if {$net eq ""} {
        continue
      }
      foreach pin [get_pins -quiet -of_objects $net] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {![$inst isDoNotTouch]} {
          $inst setDoNotTouch 1
          lappend hold_kept $inst
        }
      }
    }
  }
  puts "ECO repair: [llength $hold_kept] cells kept on or beside hold paths within $hold_window ps"
  global_route -start_incremental
  set count [llength [$block getInsts]]
  repair_timing -setup -sequence sizeup,vt_swap -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning \
    -skip_buffering -skip_buffer_removal -verbose
  foreach inst $hold_kept {
    $inst setDoNotTouch 0
  }
  if {[llength [$block getInsts]] != $count} {
    error "ECO repair: the setup repair added or removed cells"
  }
  puts "ECO repair after setup: setup [sta::time_sta_ui [sta::worst_slack_cmd max]] ps,\
    hold [sta::time_sta_ui [sta::worst_slack_cmd min]] ps"
}

# HOLD REPAIR
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < 0} {
  repair_timing -hold -hold_margin 3 -verbose
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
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

# TIMING AFTER
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
puts "ECO repair end: setup [sta::time_sta_ui [sta::worst_slack_cmd max]] ps, hold [sta::time_sta_ui [sta::worst_slack_cmd min]] ps"

# CHANGED NETS
# The nets of each added, resized or moved cell lose their wires, as does each net whose pins
# changed, and the routing round that follows (flow/eco_route.tcl) routes them again while every
# other wire is held. The listing names the added, resized or moved cells, around which that round
# frees the held wires.
set nets [dict create]
set changed 0
set listing [open $::env(RESULTS_DIR)/5_2_repair.cells.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} {
    continue
  }
  incr changed
  puts "ECO repair: [$inst getName] [[$inst getMaster] getName]"
  puts $listing [$inst getName]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
close $listing
set rewired 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $nets [$net getName]]} {
    continue
  }
  if {![dict exists $pins_before [$net getName]] || [dict get $pins_before [$net getName]] ne [net_pins $net]} {
    dict set nets [$net getName] $net
    incr rewired
  }
}
puts "ECO repair: $rewired more nets whose pins changed"
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO repair: $changed cells added, resized or moved, [dict size $nets] nets to route again"
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_2_repair.odb
