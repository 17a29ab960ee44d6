set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# CLOCK WIRES
# The trunk and the upper levels route on M5 and above, so the tree is built against M5 rather than
# the platform's clock estimate of 51 ohm/um.
set_wire_rc -clock -layer M5

# CLOCK INPUT BUFFER
# Placed at the pin, so that the port's BUFx2 drives one buffer instead of the wire to the root.
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 / $micron}]
set pin_y [expr {[[$block getCoreArea] yMin] / $micron}]
set buffer [insert_buffer -net clk -buffer_cell BUFx16f_ASAP7_75t_SL -location [list $pin_x $pin_y] \
  -buffer_name clock_input -net_name clock_root]
set input_buffer [$block findInst [get_full_name $buffer]]
$input_buffer rename clock_input
[[$input_buffer findITerm Y] getNet] rename clock_root

# CLOCK GATE SPLIT
# A gate wider than split_fanout is cloned, each copy on the same CLK, ENA and SE nets and driving
# one cluster of the sinks, so that the tree builder gives every gated net a single buffer. A deep
# gated branch makes the latency balancer pad every free branch at the slow corner, and those delay
# chains do not track the gated branch at the fast corner.
set split_fanout 64
set cluster_sinks 28
set cluster_span [expr {30 * $micron}]

# Median cut along the longer side until a part is small in count and span. Scattered sinks are cut
# too, down to a gate each, since a few sinks 100 um apart on one gated net break the clock slew.
proc clock_split_sinks {sinks most span} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $sinks]
  if {$count <= $most && max($width, $height) <= $span} {
    return [list $sinks]
  }
  set parts [expr {max(2, ($count + $most - 1) / $most)}]
  set cut [expr {int(round($count * double($parts / 2) / $parts))}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  return [concat [clock_split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $most $span] \
    [clock_split_sinks [lrange $sorted $cut end] $most $span]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set clone_count 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isOutputSignal]} continue
    set box [$iterm getBBox]
    lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {[llength $sinks] <= $split_fanout} continue

  set clusters [clock_split_sinks $sinks $cluster_sinks $cluster_span]
  set master [$gate getMaster]
  set name [$gate getName]
  set index 0
  foreach cluster $clusters {
    if {$index == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block $master ${name}_clone$index]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block ${name}_clone${index}_gclk]
      [$copy findITerm GCLK] connect $net
      foreach sink $cluster {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr clone_count
    }

    # Centroid of the cluster, left to the legalisation after the tree
    set sum_x 0
    set sum_y 0
    foreach sink $cluster {
      incr sum_x [lindex $sink 1]
      incr sum_y [lindex $sink 2]
    }
    set x [expr {$sum_x / [llength $cluster] - [$master getWidth] / 2}]
    set y [expr {$sum_y / [llength $cluster] - [$master getHeight] / 2}]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr index
  }
  puts "clock gate split: $name, [llength $sinks] sinks in [llength $clusters] parts"
}
puts "clock gate split: $clone_count clones"

# TEST ENABLE
# The clones of a split gate spread the gate's test enable over its sinks, and that net already went
# through the repair after placement. Each split gate and its clones get a buffer of their own at
# their centre, to meet the 320 ps slew limit of the SE pins.
set groups [dict create]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    dict lappend groups [regsub {_clone[0-9]+$} [$inst getName] {}] $inst
  }
}
dict for {name group} $groups {
  set count [llength $group]
  if {$count == 1} continue
  set pins {}
  set sum_x 0
  set sum_y 0
  foreach inst $group {
    lappend pins [get_pins [$inst getName]/SE]
    set box [$inst getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set location [list [expr {double($sum_x) / $count / $micron}] [expr {double($sum_y) / $count / $micron}]]
  set label [regsub -all {[^A-Za-z0-9]+} $name _]
  set buffer [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins $pins -location $location \
    -buffer_name ${label}_test_enable -net_name ${label}_test_enable_net]
  set driver [$block findInst [get_full_name $buffer]]
  $driver rename ${label}_test_enable
  [[$driver findITerm Y] getNet] rename ${label}_test_enable_net
  puts "clock gate split: test enable buffer ${label}_test_enable for $count gates"
}

# CLOCK GATES
# SLVT gates sized by fanout. The kit's x1 gate puts 65 ps and a 140 ps slew on the wire to its subtree.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set fanout [expr {[llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1}]
  set gate [expr {$fanout > 100 ? "ICGx4_ASAP7_75t_SL" : "ICGx2_ASAP7_75t_SL"}]
  $inst swapMaster [[ord::get_db] findMaster $gate]
}

# MACRO CLOCK DRIVERS
# Each SRAM gets its own buffer beside its clock pins, so that the tree sees one small sink per macro
# and no leaf drives the 25 fF pins together with flops. The tree builder leaves the driven nets alone.
# BUFx16f is kept out of the tree's buffer list, since a list buffer already on the root net makes the
# builder skip the whole net (CTS-0105).
set macro_nets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pins {}
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {rclk wclk clk}} continue
    lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set box [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [llength $pins]
  set location [list [expr {$sum_x / $count / $micron}] [expr {$sum_y / $count / $micron}]]
  set name [regsub -all {[^A-Za-z0-9]+} [$inst getName] _]
  set buffer [insert_buffer -buffer_cell BUFx16f_ASAP7_75t_SL -load_pins $pins -location $location \
    -buffer_name ${name}_clock_driver -net_name ${name}_clock]
  set driver [$block findInst [get_full_name $buffer]]
  $driver rename ${name}_clock_driver
  set net [[$driver findITerm Y] getNet]
  $net rename ${name}_clock
  lappend macro_nets ${name}_clock
}
set_cts_config -skip_nets $macro_nets
