source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# CONSTRAINTS
# The functional constraints are read without their port drivers, since write_timing_model would
# count the clock port's driver into every arc of the model.
set source [open $::env(PROJECT_SDC)]
set text [read $source]
close $source
set copy [open $::env(VIEWS_DIR)/func_without_drivers.sdc w]
foreach line [split $text "\n"] {
  if {![string match set_driving_cell* $line]} {
    puts $copy $line
  }
}
close $copy
set ::clock_tree_built 1
read_sdc $::env(VIEWS_DIR)/func_without_drivers.sdc
file delete $::env(VIEWS_DIR)/func_without_drivers.sdc

# PARASITICS
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# TIMING MODEL
# One corner is loaded in each session, since with both loaded the fast model takes the slow
# clock-to-output. The source latency is left to the integrator.
set corner [lindex $::env(CORNERS) 0]
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name layton_emb_$corner \
  $::env(VIEWS_DIR)/layton_emb_$corner.lib

# ABSTRACT AND NETLIST
if {$corner == "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/layton_emb.lef

  # The chip joins the supply pins from M9, so M9 carries the pins and no obstruction. M8 keeps its
  # obstruction, since the block's own mesh runs there.
  set stream [open $::env(VIEWS_DIR)/layton_emb.lef]
  set text [read $stream]
  close $stream
  if {![regsub {\n *LAYER M9 ;\n *RECT +0 0 [0-9.]+ [0-9.]+ ;(\n *END)} $text {\1} text]} {
    error "views: no M9 obstruction found in the abstract"
  }
  set stream [open $::env(VIEWS_DIR)/layton_emb.lef w]
  puts -nonewline $stream $text
  close $stream
  write_verilog $::env(VIEWS_DIR)/layton_emb.v
}
