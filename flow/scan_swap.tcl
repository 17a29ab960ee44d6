set block [ord::get_db_block]
set db [ord::get_db]

# Reset tracing steps over buffers and inverters
proc scan_is_repeater { master } {
  set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
  if { $cell == "" } {
    return 0
  }
  return [expr { [get_property $cell is_buffer] || [get_property $cell is_inverter] }]
}

proc scan_flop_d_loads { net } {
  set flops {}
  set nets [list $net]
  set seen {}
  while { [llength $nets] > 0 } {
    set nets [lassign $nets net]
    if { [dict exists $seen $net] } {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [$master isSequential] && [[$iterm getMTerm] getName] == "D" } {
        lappend flops $inst
      } elseif { [scan_is_repeater $master] } {
        foreach out [$inst getITerms] {
          if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return $flops
}

# RESET SYNCHRONIZERS
# The first stage takes the raw reset pin on D, the second stage takes the
# first stage's output. Both keep their plain flops, since test mode takes
# the reset from the pin and the chains need not control them.
set reset_sync_flops {}
foreach port {rst_n presetn} {
  set bterm [$block findBTerm $port]
  if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
    utl::error FLW 901 "scan_swap: reset port $port not found"
  }
  set first [scan_flop_d_loads [$bterm getNet]]
  if { [llength $first] != 1 } {
    utl::error FLW 902 "scan_swap: $port reaches [llength $first] flop D pins, expected one synchronizer stage"
  }
  set qn [[lindex $first 0] findITerm QN]
  set second [scan_flop_d_loads [$qn getNet]]
  if { [llength $second] != 1 } {
    utl::error FLW 903 "scan_swap: first stage of $port feeds [llength $second] flops, expected one"
  }
  foreach inst [concat $first $second] {
    lappend reset_sync_flops [$inst getName]
    puts "scan_swap: keeping reset synchronizer flop [$inst getName] ($port)"
  }
}

# SCAN TIE
# SI and SE are held low until scan_stitch.tcl wires the chains.
lassign $::env(TIELO_CELL_AND_PORT) tie_cell tie_pin
set tie_inst [odb::dbInst_create $block [$db findMaster $tie_cell] scan_tie_lo]
set tie_net [odb::dbNet_create $block scan_tie_lo]
[$tie_inst findITerm $tie_pin] connect $tie_net

# FLOP SWAP
set swapped {}
set others {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> drive suffix] } {
    if { [[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match ICG* $master_name] } {
      dict incr others $master_name
    }
    continue
  }
  set name [$inst getName]
  if { [lsearch -exact $reset_sync_flops $name] >= 0 } {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_$suffix]
  if { $scan_master == "NULL" } {
    utl::error FLW 904 "scan_swap: no SDFHx${drive}_$suffix for $name"
  }

  # swapMaster refuses a master with more pins, so the flop is rebuilt
  # under its own name with the same connections.
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if { $net != "NULL" } {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SI] connect $tie_net
  [$scan_inst findITerm SE] connect $tie_net
  dict incr swapped [$scan_master getName]
}

# COUNTS
set total 0
dict for {master count} $swapped {
  puts "scan_swap: $count x $master"
  incr total $count
}
puts "scan_swap: $total flops swapped to scan flops, [llength $reset_sync_flops] reset synchronizer flops kept"
dict for {master count} $others {
  utl::warn FLW 905 "scan_swap: $count sequential cells of $master left without scan"
}
