source $::env(SCRIPTS_DIR)/util.tcl
set corner [lindex $::env(CORNERS) 0]
set mode $::env(FIX_MODE)

# One corner in each session, as for the timing models
define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]

# PATHS THROUGH THE FIX
# Every pin of the spare cells that the fix connected, found from its mapping file's cell names.
set form [open $::env(FIX_FORM)]
set cells [lsort -unique [regexp -all -inline {spare_[0-9]+_[a-z0-9]+_[0-9]+} [read $form]]]
close $form
if {[llength $cells] == 0} {
  error "fix timing: no spare cell named in $::env(FIX_FORM)"
}
set pins [get_pins -of_objects [get_cells $cells]]
set report $::env(FIX_REPORT)
set stream [open $report w]
puts $stream "fix timing: mode $mode, corner $corner, [llength $cells] spare cells"
close $stream
foreach delay {max min} {
  report_checks -path_delay $delay -through $pins -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $report
}
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
