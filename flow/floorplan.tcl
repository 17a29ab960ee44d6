# SCAN FLOPS
source $::env(SCAN_SWAP_TCL)

# The swap rebuilds every flop, and STA drops rebuilt flops from the path exceptions that name
# them. The constraints are cleared and read again, so that they name the scan flops.
sta::clear_sta
read_sdc $::env(RESULTS_DIR)/1_synth.sdc

# OUTLINE CHECK
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set ratio [expr {double([$die dx]) / [$die dy]}]
if {abs($ratio - 1.5) > 0.001} {
  utl::error FLW 10 "Die is [$die dx] by [$die dy], not 3:2."
}
utl::report [format "Die %.3f x %.3f um, core utilization %.1f%% after the scan swap" \
  [expr {[$die dx] / double($micron)}] [expr {[$die dy] / double($micron)}] \
  [expr {100 * $cell_area / [$core area]}]]
