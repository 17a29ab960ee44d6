set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die_width [expr {[[$block getDieArea] xMax] / $micron}]
set die_height [expr {[[$block getDieArea] yMax] / $micron}]

proc bus {name} {
  return [lsort -dictionary [lmap port [get_ports $name\[*\]] {get_name $port}]]
}

# MACRO EDGES
# Pins keep clear of edges where a macro stands at the core, since macros block M1 to M4. A macro
# counts as standing at an edge within 0.1 um, since macros sit 36 nm off the edge for the M4 tracks.
set near [expr {$micron / 10}]
set west_top $die_height
set north_west_end 0.0
set north_east_start $die_width
set south_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set left [expr {[$box xMin] / $micron}]
  set right [expr {[$box xMax] / $micron}]
  if {abs([$box yMax] - [$core yMax]) < $near} {
    if {abs([$box xMin] - [$core xMin]) < $near} {
      set west_top [expr {min($west_top, [$box yMin] / $micron)}]
    }
    if {$right < $die_width / 2} {
      set north_west_end [expr {max($north_west_end, $right)}]
    } else {
      set north_east_start [expr {min($north_east_start, $left)}]
    }
  } elseif {abs([$box yMin] - [$core yMin]) < $near} {
    lappend south_macros [list $left $right]
  }
}
set south_macros [lsort -real -index 0 $south_macros]
set south_start [lindex $south_macros 0 0]
set south_end [lindex $south_macros end 1]

# WEST
# Index stream just under the waiter pair, near the lookup logic. Pooled output below, near the egress.
set index_top [expr {$west_top - 2.0}]
set index_bottom [expr {$index_top - 24.0}]
set_io_pin_constraint -region left:$index_bottom-$index_top -group -order \
  -pin_names [concat idx_valid idx_ready [bus idx_data]]
set_io_pin_constraint -region left:2.0-[expr {$index_bottom - 2.0}] -group -order \
  -pin_names [concat pool_valid pool_ready pool_last [bus pool_bag] [bus pool_data]]

# EAST
# Response beside the row buffers, request below it.
set response_bottom [expr {0.45 * $die_height}]
set_io_pin_constraint -region right:$response_bottom-[expr {$die_height - 2.0}] -group -order \
  -pin_names [concat rsp_valid rsp_ready rsp_last [bus rsp_tag] [bus rsp_data]]
set_io_pin_constraint -region right:[expr {0.15 * $die_height}]-[expr {$response_bottom - 2.0}] -group -order \
  -pin_names [concat req_valid req_ready [bus req_tag] [bus req_addr]]

# NORTH
# APB and its clock and reset between the two north macro groups.
set_io_pin_constraint -region top:[expr {$north_west_end + 2.0}]-[expr {$north_east_start - 2.0}] -group -order \
  -pin_names [concat pclk presetn apb_psel apb_penable apb_pwrite apb_pready apb_pslverr \
    [bus apb_paddr] [bus apb_pwdata] [bus apb_prdata]]

# SOUTH
# The clock enters in the accumulator channel nearest the middle of the die.
set clock_x 0.0
foreach {left right} $south_macros {
  set channel [expr {([lindex $left 1] + [lindex $right 0]) / 2.0}]
  if {abs($channel - $die_width / 2) < abs($clock_x - $die_width / 2)} {
    set clock_x $channel
  }
}
place_pin -pin_name clk -layer M5 -location [list $clock_x 0] -pin_size {0.024 0.240} -force_to_die_boundary

# Reset, test and scan inputs south-west and scan outputs south-east, so that chains cross the die.
set_io_pin_constraint -region bottom:2.0-[expr {$south_start - 2.0}] \
  -pin_names [concat rst_n test_mode scan_en [bus scan_in]]
set_io_pin_constraint -region bottom:[expr {$south_end + 2.0}]-[expr {$die_width - 2.0}] \
  -pin_names [bus scan_out]
