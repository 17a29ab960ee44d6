set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($micron)}]
set core_bottom [expr {[$core yMin] / double($micron)}]
set core_right [expr {[$core xMax] / double($micron)}]
set core_top [expr {[$core yMax] / double($micron)}]

# MACRO GROUPS
# Each group is found by master and instance name, in index order. Macros stand in pairs with
# their pin edges facing across a 12 um channel.
set width 8.36
set channel 12.0
set pair [expr {2 * $width + $channel}]

proc find_group {master pattern count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern $name]} {
      lappend found [list $name $inst]
    }
  }
  if {[llength $found] != $count} {
    utl::error FLW 1 "Macro group $pattern of $master has [llength $found] instances, expected $count."
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

set waiters [find_group fakeram7_256x32 {^u_waiter_list\.} 2]
set lookups [find_group fakeregfile_128x64 {^u_merge_table\..*u_lookup\.} 2]
set drains [find_group fakeregfile_128x64 {^u_merge_table\..*u_drain\.} 2]
set row_buffers [find_group fakeregfile_128x64 {^u_row_buffer\.} 4]
set accumulators [find_group fakeregfile_128x64 {^u_pool_ctrl\..*u_accumulator\.} 8]

# A north pair is R180 and MX, a south pair MY and R0. Both put the clock pins towards the middle.
proc place_pair {insts x side} {
  global width channel core_top core_bottom
  lassign $insts left right
  set height [expr {[[$left getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  # The macro pins lie 12 nm off the M4 tracks when a macro is flush with the core edge, which the
  # router cannot reach (DRT-0255). A 36 nm step away from the edge puts them on the tracks.
  if {$side eq "north"} {
    set y [expr {$core_top - $height - 0.036}]
    set orient {R180 MX}
  } else {
    set y [expr {$core_bottom + 0.036}]
    set orient {MY R0}
  }
  place_macro -macro_name [$left getName] -location [list $x $y] -orientation [lindex $orient 0] -exact
  place_macro -macro_name [$right getName] -location [list [expr {$x + $width + $channel}] $y] \
    -orientation [lindex $orient 1] -exact
  $left setPlacementStatus FIRM
  $right setPlacementStatus FIRM
}

# NORTH-WEST
# Waiter list in the corner, then the lookup copy and the drain copy of the merge table.
place_pair $waiters $core_left north
place_pair $lookups [expr {$core_left + $pair}] north
place_pair $drains [expr {$core_left + 2 * $pair}] north

# NORTH-EAST
# The response registers need a strip between the east pins and the row buffers.
set response_strip 16.2
set row_left [expr {$core_right - $response_strip - 2 * $pair}]
place_pair [lrange $row_buffers 0 1] $row_left north
place_pair [lrange $row_buffers 2 3] [expr {$row_left + $pair}] north

# SOUTH
# Accumulator pair i serves lanes 2i and 2i+1. The pairs start east of the waiter column, past a
# strip for the pool egress logic near the west output pins.
set egress_strip 14.04
set south_left [expr {$core_left + $pair + $egress_strip}]
for {set i 0} {$i < 4} {incr i} {
  place_pair [lrange $accumulators [expr {2 * $i}] [expr {2 * $i + 1}]] [expr {$south_left + $i * $pair}] south
}

# RULES
# The waiter pair keeps out of the lane columns, and any column shared by a north and a south
# macro leaves at least 57 um between them for the lane and lookup logic.
set north [concat $waiters $lookups $drains $row_buffers]
foreach upper $north {
  set top_box [$upper getBBox]
  foreach lower $accumulators {
    set bottom_box [$lower getBBox]
    if {[$top_box xMax] <= [$bottom_box xMin] || [$top_box xMin] >= [$bottom_box xMax]} continue
    set gap [expr {([$top_box yMin] - [$bottom_box yMax]) / double($micron)}]
    if {[lsearch $waiters $upper] >= 0} {
      utl::error FLW 2 "Waiter macro [$upper getName] shares a column with lane macro [$lower getName]."
    }
    if {$gap < 57.0} {
      utl::error FLW 3 "[$upper getName] stands [format %.2f $gap] um above [$lower getName], under 57 um."
    }
  }
}
foreach inst [concat $north $accumulators] {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    utl::error FLW 4 "[$inst getName] lies outside the core."
  }
}
