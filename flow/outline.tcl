# The die is fixed at 202.5 x 135.0 um, derived in the plan from synthesis at RTL freeze. This check
# fails if a later netlist, with flops counted at the size of their SDFH replacement, would fill the
# frozen core beyond the 52% that the derivation started from.
read_db $::env(RESULTS_DIR)/1_synth.odb

set utilization 0.52
set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# AREA
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    incr flops
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# FROZEN CORE
lassign $::env(CORE_AREA) x0 y0 x1 y1
set core_used [expr {($cell_area + $macro_area) / ($x1 - $x0) / ($y1 - $y0)}]
puts [format "Outline: cells %.1f um2 (%d flops as scan flops), macros %.1f um2" $cell_area $flops $macro_area]
puts [format "Outline: die %s, core utilization %.2f%%" $::env(DIE_AREA) [expr {100 * $core_used}]]
if {$core_used > $utilization} {
  puts [format "Outline: FAIL, the netlist fills %.2f%% of the frozen core, over %.0f%%" \
    [expr {100 * $core_used}] [expr {100 * $utilization}]]
  exit 1
}
