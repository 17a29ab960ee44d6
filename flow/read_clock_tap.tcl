# READ CLOCK OF THE LOOKUP MACROS
# The tap of flow/read_clock.tcl, run in the tree's own session ahead of the repair that follows the
# tree. The SRAM read bypass puts one more mux on the lookup read data, and release 2.1's first
# tree ended its repair at -80 ps on a retry-queue gate fed by that data, which the later tap would
# have mended, with 1,266 other endpoints left unrepaired.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]

# The tree balances each SRAM's clock driver with the flops, and the lookup macros' read data
# leaves about 270 ps after the edge, while the clock gates of the retry queue that it enables
# see the edge at about 130 ps. Their read addresses come from L1 with over 200 ps to spare, so
# each lookup macro's rclk gets a driver of its own, tapped higher in the tree, at the earliest
# flop's insertion, or as near it as a tree net allows. wclk stays on the balanced driver, since the L2 write path has little slack.
proc arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "read clock: [$inst getName] has no output"
}

set earliest ""
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  set value [arrival $pin]
  if {$earliest eq "" || $value < $earliest} {
    set earliest $value
  }
}
puts [format "read clock: earliest flop clock at %.1f ps" $earliest]

# The bypass mux and the compare as synthesized put the retry-queue gates' enables about 70 ps later
# behind the lookup read data than in release 2.0, and the tree's repair stalled at -43 ps on them
# with the read clock at the earliest flop. The read clock therefore leads the earliest flop by
# 25 ps. Release 2.0's sinks spread from 190.6 to 244.7 ps, so the skew stays under 80 ps.
set lead 25.0
set earliest [expr {$earliest - $lead}]
puts [format "read clock: target %.1f ps, %.1f ps ahead of the earliest flop" $earliest $lead]

set buffer_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set moved 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match *u_lookup.u_macro [$inst getName]]} {
    continue
  }
  set read_clock [$inst findITerm rclk]
  set driver [[[$read_clock getNet] getFirstOutput] getInst]
  set driver_input [$driver findITerm A]
  set before [arrival [pin_name $read_clock]]
  # The new driver's own delay and wire, as the balanced driver has them.
  set allowance [expr {$before - [arrival [pin_name $driver_input]]}]

  # Upstream along the tree, to the buffer output that brings rclk nearest the earliest flop.
  set tap ""
  set net [$driver_input getNet]
  while {1} {
    set source [$net getFirstOutput]
    if {$source eq "NULL"} {
      break
    }
    set distance [expr {abs([arrival [pin_name $source]] + $allowance - $earliest)}]
    if {$tap eq "" || $distance < $nearest} {
      set tap $net
      set nearest $distance
    }
    set input [[$source getInst] findITerm A]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  if {$tap eq "" || [$tap getName] eq [[$driver_input getNet] getName]} {
    error "read clock: no tree net nearer the earliest flop for [$inst getName]"
  }

  set name [regsub -all {[^A-Za-z0-9]+} [$inst getName] _]
  set new_driver [odb::dbInst_create $block $buffer_master ${name}_read_clock_driver]
  set new_net [odb::dbNet_create $block ${name}_read_clock]
  $new_net setSigType CLOCK
  [$new_driver findITerm A] connect $tap
  [$new_driver findITerm Y] connect $new_net
  $read_clock disconnect
  $read_clock connect $new_net
  $new_driver setLocation {*}[$driver getLocation]
  $new_driver setPlacementStatus PLACED
  incr moved
  puts [format "read clock: %s rclk tapped on %s (%.1f ps), was %.1f ps" [$inst getName] [$tap getName] \
    [arrival [pin_name [$tap getFirstOutput]]] $before]
}
if {$moved == 0} {
  error "read clock: no lookup macro found"
}

# LEGALIZATION
detailed_placement
check_placement -verbose
estimate_parasitics -placement

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *u_lookup.u_macro [$inst getName]]} {
    puts [format "read clock: %s rclk at %.1f ps, wclk at %.1f ps" [$inst getName] \
      [arrival [$inst getName]/rclk] [arrival [$inst getName]/wclk]]
  }
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
