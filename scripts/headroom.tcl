# PATHS BY ENDPOINT
# One session at one corner. Writes one line for each endpoint within the window: the worst path's
# slack, start and end pins and cells, logic levels, cell delay and wire delay (all in ps). Setup
# unless HEADROOM_SIDE is min.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HEADROOM_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
# Extracted wires where a SPEF is given, else the global route that the database holds, else the
# placement.
if {[info exists ::env(HEADROOM_SPEF)] && $::env(HEADROOM_SPEF) ne ""} {
  read_spef $::env(HEADROOM_SPEF)
} elseif {[info exists ::env(HEADROOM_GLOBAL_ROUTE)] && $::env(HEADROOM_GLOBAL_ROUTE)} {
  estimate_parasitics -global_routing
} else {
  # The flow builds and repairs the tree against M5's clock wires (flow/cts.tcl).
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# CONSTRAINTS
# Read after the parasitics, as sign-off reads them, since each port budget takes its reference
# register from the clock arrivals at the moment the constraints are read.
set ::clock_tree_built 1
read_sdc $::env(HEADROOM_SDC)
set_propagated_clock [all_clocks]

set side [expr {[info exists ::env(HEADROOM_SIDE)] ? $::env(HEADROOM_SIDE) : "max"}]
report_worst_slack -$side -digits 1
if {$side eq "max"} {
  report_tns -digits 1
}

set window $::env(HEADROOM_WINDOW)
set out [open $::env(HEADROOM_OUT) w]
puts $out "slack\tendpoint\tend_cell\tstartpoint\tstart_cell\tlevels\tstart_ps\tcell_ps\twire_ps"
proc instance_of {pin} {
  set name [get_full_name $pin]
  set split [string last / $name]
  return [expr {$split < 0 ? "" : [string range $name 0 [expr {$split - 1}]]}]
}

set count 0
foreach path_end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $window] {
  set points [get_property $path_end points]
  set levels 0
  set cell_delay 0.0
  set wire_delay 0.0
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      lassign $previous previous_pin previous_arrival
      set step [expr {$arrival - $previous_arrival}]
      # A step that enters a pin from another cell's pin is wire; one across an instance is a cell arc.
      set instance [instance_of $pin]
      set same_instance [expr {$instance ne "" && $instance eq [instance_of $previous_pin]}]
      if {$same_instance} {
        set cell_delay [expr {$cell_delay + $step}]
        incr levels
      } else {
        set wire_delay [expr {$wire_delay + $step}]
      }
    }
    set previous [list $pin $arrival]
  }
  # The path starts at the register's or macro's output, whose arrival holds the clock latency and the
  # clock-to-output delay.
  set launch [get_property [lindex $points 0] arrival]
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set start_cell [expr {[instance_of $start] ne "" ? [get_property [get_cells -of_objects $start] ref_name] : "port"}]
  set end_cell [expr {[instance_of $end] ne "" ? [get_property [get_cells -of_objects $end] ref_name] : "port"}]
  puts $out [format "%.1f\t%s\t%s\t%s\t%s\t%d\t%.1f\t%.1f\t%.1f" [get_property $path_end slack] \
    [get_full_name $end] $end_cell [get_full_name $start] $start_cell $levels $launch $cell_delay $wire_delay]
  incr count
}
close $out
puts "headroom: $count endpoints within $window ps"
