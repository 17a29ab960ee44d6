source $::env(SCRIPTS_DIR)/load.tcl
set work $::env(OBJECTS_DIR)/eco_route
file mkdir $work

# Exact rectangles and vias of a wire, as the database's own shape iterator gives them.
proc wire_shapes {wire} {
  set shapes {}
  set points [dict create]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set count 0
  set x 0
  set y 0
  set ext {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
      set half [expr {[$layer getWidth] / 2}]
      set rule 0
      set count 0
    } elseif {$opcode == $odb::dbWireDecoder_JUNCTION} {
      lassign [dict get $points [$decoder getJunctionValue]] x y
      set layer [$decoder getLayer]
      set half [expr {[$layer getWidth] / 2}]
      set rule 0
      set ext {}
      set count 0
    } elseif {$opcode == $odb::dbWireDecoder_RULE} {
      set half [expr {[[$decoder getRule] getWidth] / 2}]
      set rule 1
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      if {$opcode == $odb::dbWireDecoder_POINT} {
        lassign [$decoder getPoint] px py
        set point_ext {}
      } else {
        lassign [$decoder getPoint_ext] px py point_ext
      }
      dict set points [$decoder getJunctionId] [list $px $py]
      if {$count == 0} {
        set ext $point_ext
      } elseif {$px == $x && $py == $y} {
        if {$point_ext ne ""} {
          set ext $point_ext
        } elseif {$ext ne ""} {
          set ext {}
        } else {
          lappend shapes [list rect [$layer getName] [expr {$x - $half}] [expr {$y - $half}] \
            [expr {$x + $half}] [expr {$y + $half}]]
        }
      } else {
        set vertical [expr {$px == $x}]
        set across [expr {$vertical ? "HORIZONTAL" : "VERTICAL"}]
        set side $half
        if {!$rule && [$layer getDirection] eq $across} {
          set side [expr {[$layer getWrongWayWidth] / 2}]
        }
        set start [expr {$ext eq "" ? $half : $ext}]
        set end [expr {$point_ext eq "" ? $half : $point_ext}]
        set low [expr {$vertical ? $y : $x}]
        set high [expr {$vertical ? $py : $px}]
        if {$low > $high} {
          lassign [list $high $low $end $start] low high start end
        }
        if {$vertical} {
          lappend shapes [list rect [$layer getName] [expr {$x - $side}] [expr {$low - $start}] \
            [expr {$x + $side}] [expr {$high + $end}]]
        } else {
          lappend shapes [list rect [$layer getName] [expr {$low - $start}] [expr {$y - $side}] \
            [expr {$high + $end}] [expr {$y + $side}]]
        }
        set ext $point_ext
      }
      set x $px
      set y $py
      incr count
    } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      dict set points [$decoder getJunctionId] [list $x $y]
      lappend shapes [list via $via $x $y]
      set layer [$decoder getLayer]
      if {!$rule} {
        set half [expr {[$layer getWidth] / 2}]
      }
      set ext {}
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      set id [$decoder getJunctionId]
      lassign [lmap offset {0 1 2 3} {$wire getData [expr {$id + $offset}]}] x1 y1 x2 y2
      lappend shapes [list rect [$layer getName] [expr {$x + $x1}] [expr {$y + $y1}] \
        [expr {$x + $x2}] [expr {$y + $y2}]]
    }
  }
  return $shapes
}

proc routable {net} {
  expr {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}
    && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2}
}

# Clock nets keep their wires even when they block, since routing one again moves its tree's skew.
proc movable {net routed} {
  expr {[routable $net] && [$net getSigType] ne "CLOCK" && [$net getWire] ne "NULL"
    && [$net getName] ni $routed}
}

if {[env_var_equals ECO_ROUTE_PHASE scratch]} {
  # SCRATCH DESIGN
  # The scratch design is read from the DEF, since signoff's closing notes (ECOs) report that the
  # router crashes on held nets made special in a database read from .odb.
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef [env_var_or_empty ADDITIONAL_LEFS] {
    read_lef $lef
  }
  read_def $::env(ECO_ROUTE_DEF)
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]

  # HELD NETS
  # Each signal net that keeps its wire becomes a special net whose shapes are its wire's rectangles
  # and vias, so that the router routes around it and never moves it. The shape type is COREWIRE,
  # since the router extends both ends of an sbox of type NONE by half the width.
  # Released nets
  set released [dict create]
  foreach name [split [string trim [read [set channel [open $::env(ECO_ROUTE_RELEASE)]]]] "\n"] {
    dict set released $name 1
  }
  close $channel
  set held 0
  set boxes 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    if {[dict exists $released [$net getName]]} {
      odb::dbWire_destroy $wire
      continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    foreach shape [wire_shapes $wire] {
      lassign $shape kind first x1 y1 x2 y2
      if {$kind eq "via"} {
        odb::dbSBox_create $special $first $x1 $y1 COREWIRE
      } elseif {($x2 - $x1) % 2 && ($y2 - $y1) % 2} {
        # The router reads an sbox as a path along its even side, so a box odd both ways is laid as
        # two overlapping boxes one unit narrower.
        set layer [$tech findLayer $first]
        odb::dbSBox_create $special $layer $x1 $y1 [expr {$x2 - 1}] $y2 COREWIRE
        odb::dbSBox_create $special $layer [expr {$x1 + 1}] $y1 $x2 $y2 COREWIRE
        incr boxes
      } else {
        odb::dbSBox_create $special [$tech findLayer $first] $x1 $y1 $x2 $y2 COREWIRE
      }
      incr boxes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
  }
  # Nets to route
  set nets [lmap net [$block getNets] {
    if {![routable $net]} continue
    set net
  }]
  puts "ECO ROUTE: $held nets held as $boxes special boxes, [llength $nets] nets to route"

  # GLOBAL ROUTE
  source $::env(FASTROUTE_TCL)
  source_step_tcl PRE GLOBAL_ROUTE
  set res_aware ""
  append_env_var res_aware ENABLE_RESISTANCE_AWARE -resistance_aware 0
  log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/5_2_eco_route_congestion.rpt \
    {*}$::env(GLOBAL_ROUTE_ARGS) {*}$res_aware

  # DETAILED ROUTE
  set additional_args ""
  append_env_var additional_args dbProcessNode -db_process_node 1
  append_env_var additional_args OR_SEED -or_seed 1
  append_env_var additional_args OR_K -or_k 1
  append_env_var additional_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var additional_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var additional_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var additional_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var additional_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  append additional_args " -verbose 1"
  set arguments [expr {
    [env_var_exists_and_non_empty DETAILED_ROUTE_ARGS] ? $::env(DETAILED_ROUTE_ARGS) :
    [concat $additional_args {-drc_report_iter_step 5}]
  }]
  log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/5_2_eco_route_drc.rpt \
    -output_maze $work/maze.log {*}$arguments
  # Router result
  puts "ECO ROUTE: [drt::detailed_route_num_drvs] violations"
  set open [lmap net $nets {
    if {[$net getWire] ne "NULL"} continue
    $net getName
  }]
  puts "ECO ROUTE: [llength $open] nets left without wires $open"
  write_db $::env(ECO_ROUTE_RESULT)
  exit
}

# NETS TO ROUTE
set start [clock seconds]
read_db $::env(ECO_ROUTE_INPUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]
set targets [lmap net [$block getNets] {
  if {![routable $net] || [$net getWire] ne "NULL"} continue
  $net getName
}]
puts "ECO ROUTE: [llength $targets] nets without wires: $targets"
if {[llength $targets] == 0} {
  write_db $::env(ECO_ROUTE_OUTPUT)
  exit
}
set def $work/input.def
write_def $def

# NEIGHBOURS
# The router cannot move a held wire, so a held wire that blocks a pin of a net to route is routed
# again from the first attempt. Two kinds of pin are told apart:
# - a pin of a cell that the change added or resized (ECO_ROUTE_CELLS) has never been reached, so
#   every held wire on M1 to M3 over that cell, or within one M2 pitch of it, is freed;
# - a pin of any other cell was reached by the wire that its net had before the change, and that
#   wire has been taken off, so only a held wire that still touches the pin itself (a wire left on
#   a pin that the change moved to another net) is freed.
# Held wires that only pass near unchanged cells keep their place, so that the start's critical
# nets are not routed again for a neighbour's sake. The attempts below free more where the router
# still leaves a violation. Cells and pins are bucketed on a 5 um grid so that each wire shape meets
# only the windows near it.
if {![env_var_exists_and_non_empty ECO_ROUTE_CELLS]} {
  error "ECO ROUTE: ECO_ROUTE_CELLS, the list of added and resized cells, is not set"
}
set changed [dict create]
foreach name [split [string trim [read [set channel [open $::env(ECO_ROUTE_CELLS)]]]] "\n"] {
  if {[$block findInst $name] eq "NULL"} {
    error "ECO ROUTE: $name of $::env(ECO_ROUTE_CELLS) is not in the design"
  }
  dict set changed $name 1
}
close $channel
set bucket [expr {5 * $micron}]
set pin_level [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set access_level [expr {$pin_level + 1}]
set margin [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getPitch]
set windows [dict create]
set cells [dict create]
set pins 0
foreach name $targets {
  foreach iterm [[$block findNet $name] getITerms] {
    set inst [$iterm getInst]
    if {[dict exists $changed [$inst getName]]} {
      if {[dict exists $cells [$inst getName]]} {
        continue
      }
      set box [$inst getBBox]
      set window [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}] $access_level]
      dict set cells [$inst getName] 1
    } else {
      set box [$iterm getBBox]
      set window [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $pin_level]
      incr pins
    }
    lassign $window x0 y0 x1 y1
    for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
      for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
        dict lappend windows "$bx $by" $window
      }
    }
  }
}
proc via_box {via x y} {
  set box [$via getBBox]
  list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
}
set neighbours [dict create]
foreach net [$block getNets] {
  if {![movable $net $targets]} {
    continue
  }
  foreach shape [wire_shapes [$net getWire]] {
    lassign $shape kind first a b c d
    if {$kind eq "rect"} {
      set level [[$tech findLayer $first] getRoutingLevel]
    } else {
      set level [[$first getBottomLayer] getRoutingLevel]
      lassign [via_box $first $a $b] a b c d
    }
    if {$level > $access_level} {
      continue
    }
    set hit 0
    for {set bx [expr {$a / $bucket}]} {$bx <= $c / $bucket && !$hit} {incr bx} {
      for {set by [expr {$b / $bucket}]} {$by <= $d / $bucket && !$hit} {incr by} {
        if {![dict exists $windows "$bx $by"]} {
          continue
        }
        foreach window [dict get $windows "$bx $by"] {
          lassign $window x0 y0 x1 y1 top
          if {$level <= $top && $a < $x1 && $c > $x0 && $b < $y1 && $d > $y0} {
            set hit 1
            break
          }
        }
      }
    }
    if {$hit} {
      dict set neighbours [$net getName] 1
      break
    }
  }
}
puts "ECO ROUTE: [dict size $neighbours] held nets cross the [dict size $cells] added or resized cells or touch\
  the $pins other pins of the nets to route: [dict keys $neighbours]"
if {[env_var_equals ECO_ROUTE_PHASE count]} {
  exit
}

# ROUTING ATTEMPTS
# A failed attempt frees more held nets for the next one, up to three attempts. DRT-1231 names its
# pin only in the log, not in the error that the command returns.
set released [lsort [dict keys $neighbours]]
for {set attempt 1} {1} {incr attempt} {
  set channel [open $work/release.txt w]
  puts $channel [join $released "\n"]
  close $channel
  set log $::env(LOG_DIR)/5_2_eco_route_attempt$attempt.log
  set result $work/routed.odb
  set report $::env(REPORTS_DIR)/5_2_eco_route_drc.rpt
  file delete $result $report
  # Scratch session
  set failed [catch {
    exec env ECO_ROUTE_PHASE=scratch ECO_ROUTE_DEF=$def ECO_ROUTE_RELEASE=$work/release.txt \
      ECO_ROUTE_RESULT=$result time -f {Elapsed time: %E[h:]min:sec. CPU time: user %U sys %S (%P). Peak memory: %MKB.} \
      $::env(OPENROAD_EXE) -exit {*}$::env(OPENROAD_ARGS) -no_splash [info script] \
      >& $log
  } message]
  set text [read [set channel [open $log]]]
  close $channel
  puts [join [lsearch -all -inline -regexp [split $text "\n"] {ECO ROUTE:|ERROR|Error:|Elapsed time|DRT-0199|DRT-0267}] "\n"]
  set routed [concat $targets $released]
  set freed [dict create]
  # Pin without access point
  if {[regexp {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $text -> pin]} {
    set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "ECO ROUTE: cannot find the cell of $pin"
    }
    set box [$inst getBBox]
    set margin [expr {2 * $micron}]
    set access_level [expr {[[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel] + 1}]
    set x0 [expr {[$box xMin] - $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    # Cells within 2 um
    foreach other [$block getInsts] {
      set other_box [$other getBBox]
      if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1 || [$other_box yMax] < $y0 || [$other_box yMin] > $y1} {
        continue
      }
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [movable $net $routed]} {
          dict set freed [$net getName] 1
        }
      }
    }
    # M2 and M3 wires across the window
    foreach net [$block getNets] {
      set wire [$net getWire]
      if {[dict exists $freed [$net getName]] || ![movable $net $routed]} {
        continue
      }
      foreach shape [wire_shapes $wire] {
        lassign $shape kind first a b c d
        if {$kind eq "rect" && [[$tech findLayer $first] getRoutingLevel] <= $access_level
            && $a < $x1 && $c > $x0 && $b < $y1 && $d > $y0} {
          dict set freed [$net getName] 1
          break
        }
      }
    }
    set cause "stopped at $pin, window ([expr {$x0 / double($micron)}] [expr {$y0 / double($micron)}])\
      ([expr {$x1 / double($micron)}] [expr {$y1 / double($micron)}]) um"
  } elseif {$failed} {
    error "ECO ROUTE: attempt $attempt failed, see $log: $message"
  } elseif {![regexp {ECO ROUTE: (\d+) violations} $text -> violations]} {
    error "ECO ROUTE: no violation count in $log"
  } elseif {$violations == 0} {
    break
  } else {
    # Held nets in the markers
    set markers [read [set channel [open $report]]]
    close $channel
    foreach {-> name} [regexp -all -inline {net:(\S+)} $markers] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [movable $net $routed]} {
        dict set freed $name 1
      }
    }
    set cause "left $violations violations"
  }
  if {[dict size $freed] == 0 || $attempt == 3} {
    error "ECO ROUTE: attempt $attempt $cause, [dict size $freed] more nets to free, see $log"
  }
  set released [lsort -unique [concat $released [dict keys $freed]]]
  puts "ECO ROUTE: attempt $attempt $cause; [dict size $freed] held nets freed: [dict keys $freed]"
}
if {![regexp {ECO ROUTE: 0 nets left without wires} $text]} {
  error "ECO ROUTE: nets left unrouted, see $log"
}

# SPLICE
set routed_db [odb::dbDatabase_create]
odb::read_db $routed_db $result
set routed_block [[$routed_db getChip] getBlock]
proc via_in {via block tech} {
  set name [$via getName]
  set copy [$block findVia $name]
  if {$copy ne "NULL"} {
    return $copy
  }
  set copy [odb::dbVia_create $block $name]
  foreach box [$via getBoxes] {
    odb::dbBox_create $copy [$tech findLayer [[$box getTechLayer] getName]] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  puts "ECO ROUTE: block via $name created"
  return $copy
}
proc shape_names {wire} {
  lmap shape [wire_shapes $wire] {
    if {[lindex $shape 0] eq "via"} {
      lset shape 1 [[lindex $shape 1] getName]
    }
    set shape
  }
}
set nets $routed
foreach name $nets {
  set source [$routed_block findNet $name]
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  # Wire copy
  set decoder [odb::dbWireDecoder]
  $decoder begin [$source getWire]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set junctions [dict create]
  set skip 0
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
        $odb::dbWireDecoder_VWIRE]} {
      set layer [$tech findLayer [[$decoder getLayer] getName]]
      set type [$decoder getWireType]
      set rule {}
      if {[$decoder peek] == $odb::dbWireDecoder_RULE} {
        $decoder next
        set source_rule [$decoder getRule]
        set rule_name [[$source_rule getNonDefaultRule] getName]
        set ndr [$block findNonDefaultRule $rule_name]
        if {$ndr eq "NULL"} {
          set ndr [$tech findNonDefaultRule $rule_name]
        }
        set rule [$ndr getLayerRule $layer]
      }
      if {$opcode == $odb::dbWireDecoder_PATH} {
        $encoder newPath $layer $type {*}$rule
      } elseif {$opcode == $odb::dbWireDecoder_JUNCTION} {
        # The encoder writes the junction's point itself, and the decoder returns it as the next point.
        $encoder newPath [dict get $junctions [$decoder getJunctionValue]] $type {*}$rule
        set skip 1
      } elseif {$opcode == $odb::dbWireDecoder_SHORT} {
        $encoder newPathShort [dict get $junctions [$decoder getJunctionValue]] $layer $type {*}$rule
      } else {
        $encoder newPathVirtualWire [dict get $junctions [$decoder getJunctionValue]] $layer $type {*}$rule
      }
    } elseif {$opcode == $odb::dbWireDecoder_POINT} {
      if {$skip} {
        set skip 0
        continue
      }
      dict set junctions [$decoder getJunctionId] [$encoder addPoint {*}[$decoder getPoint]]
    } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
      set skip 0
      dict set junctions [$decoder getJunctionId] [$encoder addPoint {*}[$decoder getPoint_ext]]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      dict set junctions [$decoder getJunctionId] [$encoder addVia [via_in [$decoder getVia] $block $tech]]
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      dict set junctions [$decoder getJunctionId] [$encoder addTechVia [$tech findVia [[$decoder getTechVia] getName]]]
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      set id [$decoder getJunctionId]
      $encoder addRect {*}[lmap offset {0 1 2 3} {[$source getWire] getData [expr {$id + $offset}]}]
    } elseif {$opcode == $odb::dbWireDecoder_ITERM} {
      set iterm [$decoder getITerm]
      $encoder addITerm [$block findITerm [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    } elseif {$opcode == $odb::dbWireDecoder_BTERM} {
      $encoder addBTerm [$block findBTerm [[$decoder getBTerm] getName]]
    }
  }
  $encoder end

  # Copy against scratch wire
  if {[lsort [shape_names [$net getWire]]] ne [lsort [shape_names [$source getWire]]]} {
    error "ECO ROUTE: the copy of $name differs from the routed wire"
  }
  # Guides
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  foreach guide [$source getGuides] {
    set via_layer [$guide getViaLayer]
    if {$via_layer ne "NULL"} {
      set via_layer [$tech findLayer [$via_layer getName]]
    }
    odb::dbGuide_create $net [$tech findLayer [[$guide getLayer] getName]] $via_layer \
      [$guide getBox] [$guide isCongested]
  }
}

# OUTPUT
set open [lmap name $nets {
  if {[[$block findNet $name] getWire] ne "NULL"} continue
  set name
}]
if {[llength $open] > 0 || ![design_is_routed -verbose]} {
  error "ECO ROUTE: nets left unrouted: $open"
}
write_db $::env(ECO_ROUTE_OUTPUT)
puts "ECO ROUTE: [llength $nets] nets routed in [expr {[clock seconds] - $start}] s on attempt $attempt,\
  0 violations: $nets"
