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
    -buffer_name ${name}_clock -net_name ${name}_clock]
  set driver [$block findInst [get_full_name $buffer]]
  $driver rename ${name}_clock
  set net [[$driver findITerm Y] getNet]
  $net rename ${name}_clock
  lappend macro_nets ${name}_clock
}
set_cts_config -skip_nets $macro_nets
