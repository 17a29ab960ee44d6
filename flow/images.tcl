# Picture of a stage's database, for the run records
read_db $::env(IMAGE_ODB)

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
if {[info exists ::env(IMAGE_ROUTING)]} {
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
}
if {[info exists ::env(IMAGE_GRID)]} {
  gui::set_display_controls "Layers/M5" visible true
  gui::set_display_controls "Layers/M8" visible true
  gui::set_display_controls "Layers/M9" visible true
}
# Cells listed one per line in the files of IMAGE_HIGHLIGHT, such as an ECO's added cells
if {[info exists ::env(IMAGE_HIGHLIGHT)]} {
  foreach path $::env(IMAGE_HIGHLIGHT) {
    set stream [open $path]
    foreach name [split [read $stream] "\n"] {
      if {$name ne ""} {
        select -type Inst -name $name -highlight 0
      }
    }
    close $stream
  }
}
set die [[ord::get_db_block] getDieArea]
set micron [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
set resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.1}]
save_image -area [list 0 0 [expr {[$die xMax] / $micron}] [expr {[$die yMax] / $micron}]] -resolution $resolution $::env(IMAGE_PNG)
exit
