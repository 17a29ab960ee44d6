# Die outline from the synthesized netlist. Scan flops are counted at the size of their SDFH
# replacement, because the swap happens after the floorplan is made. The core holds cells and
# macros at 52% utilization, the die is core plus margin on each side, and width is 1.5 times height:
#   (1.5 H - 2 m) (H - 2 m) = area / 0.52
# H is rounded up to 1.08 um (4 rows), so that W falls on the site grid. A column shared by a north
# and a south regfile needs 57 um between them, which sets the least height.
read_db $::env(RESULTS_DIR)/1_synth.odb

set utilization 0.52
set margin 0.54
set step 1.08
set least_height [expr {2 * 33.6 + 57 + 2 * 0.54}]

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

# OUTLINE
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set height [expr {(5 * $margin + sqrt(25 * $margin * $margin - 6 * (4 * $margin * $margin - $core_area))) / 3}]
set height [expr {max($least_height, ceil($height / $step - 1e-9) * $step)}]
set width [expr {1.5 * $height}]

set die [format "0 0 %.3f %.3f" $width $height]
set core [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
set core_used [expr {($cell_area + $macro_area) / ($width - 2 * $margin) / ($height - 2 * $margin)}]

puts [format "Outline: cells %.1f um2 (%d flops as scan flops), macros %.1f um2" $cell_area $flops $macro_area]
puts [format "Outline: die %.3f x %.3f um, core utilization %.1f%%" $width $height [expr {100 * $core_used}]]

set out [open $::env(RESULTS_DIR)/outline.mk w]
puts $out "export DIE_AREA = $die"
puts $out "export CORE_AREA = $core"
close $out
