# Pin plan

# Give each port the edge of the first QRD_PIN_SIDES rule that matches its
# name (rules are edge:pattern). Where SRAM rows lie along the north and
# south edges, the west and east pins stay in the band between them.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set low [$die yMin]
set high [$die yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sky130_sram_2kbyte_1rw1r_32x512_8"} continue
  set box [$inst getBBox]
  if {[$box yMin] < [$die yMax] / 2} {
    set low [expr {max($low, [$box yMax])}]
  } else {
    set high [expr {min($high, [$box yMin])}]
  }
}
set band [format "%.2f-%.2f" [expr {$low / double($micron) + 10}] [expr {$high / double($micron) - 10}]]

# Sort the ports by rule
set sides {}
foreach port [get_ports *] {
  set name [get_name $port]
  set side ""
  foreach rule $::env(QRD_PIN_SIDES) {
    lassign [split $rule :] edge pattern
    if {[string match $pattern $name]} {
      set side $edge
      break
    }
  }
  if {$side eq ""} { error "pins: no rule for $name" }
  dict lappend sides $side $name
}

# Constrain each edge
dict for {side names} $sides {
  set range [expr {$side in {left right} ? $band : "*"}]
  puts "pins: [llength $names] ports on the $side edge, range $range"
  set_io_pin_constraint -pin_names $names -region $side:$range
}
