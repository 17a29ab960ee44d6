# The block keeps the pins of the abstract that it replaces in the chip (PINS_ABSTRACT), so every
# signal port takes that abstract's layer and rectangle here, fixed, and the pin placer is skipped.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]

# ABSTRACT
set file [open $::env(PINS_ABSTRACT)]
set shapes [dict create]
set pin ""
set use ""
while {[gets $file line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    PIN { set pin [lindex $words 1]; set use SIGNAL; set layer "" }
    USE { set use [lindex $words 1] }
    LAYER { set layer [lindex $words 1] }
    RECT {
      if {$pin ne "" && $use ne "POWER" && $use ne "GROUND"} {
        dict lappend shapes $pin [list $layer {*}[lrange $words 1 4]]
      }
    }
    END { if {[lindex $words 1] eq $pin} { set pin "" } }
  }
}
close $file

# PORTS
set ports [lsort [lmap bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  $bterm getName
}]]
if {$ports ne [lsort [dict keys $shapes]]} {
  error "pins_abstract: the ports differ from the abstract's"
}

# PINS
foreach name $ports {
  set bterm [$block findBTerm $name]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach shape [dict get $shapes $name] {
    lassign $shape layer x0 y0 x1 y1
    set box [lmap value [list $x0 $y0 $x1 $y1] {expr {int(round($value * $micron))}}]
    odb::dbBox_create $bpin [$tech findLayer $layer] {*}$box
  }
  $bpin setPlacementStatus FIRM
}
puts "pins_abstract: [llength $ports] ports on the pins of $::env(PINS_ABSTRACT)"
