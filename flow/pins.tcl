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

# Place the clock pin at its stated place, given as an edge and a fraction
# of that edge's length (QRD_CLOCK_PIN), on the nearest routing track
set clock_pin ""
if {[info exists ::env(QRD_CLOCK_PIN)]} {
  lassign $::env(QRD_CLOCK_PIN) edge fraction
  set clock_pin clk
  set vertical [expr {$edge in {top bottom}}]
  set layer_name [expr {$vertical ? $::env(IO_PLACER_V) : $::env(IO_PLACER_H)}]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
  set low_end [expr {$vertical ? [$die xMin] : [$die yMin]}]
  set high_end [expr {$vertical ? [$die xMax] : [$die yMax]}]
  set wanted [expr {$low_end + $fraction * ($high_end - $low_end)}]
  set best [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $wanted) < abs($best - $wanted)} { set best $track }
  }
  set along [expr {$best / double($micron)}]
  set width [expr {[$layer getWidth] / double($micron)}]
  set length [expr {max(2 * $width, 0.48)}]
  switch $edge {
    top { set location [list $along [expr {[$die yMax] / double($micron) - $length / 2}]] }
    bottom { set location [list $along [expr {[$die yMin] / double($micron) + $length / 2}]] }
    left { set location [list [expr {[$die xMin] / double($micron) + $length / 2}] $along] }
    right { set location [list [expr {[$die xMax] / double($micron) - $length / 2}] $along] }
    default { error "pins: no edge $edge in QRD_CLOCK_PIN" }
  }
  set size [expr {$vertical ? [list $width $length] : [list $length $width]}]
  place_pin -pin_name clk -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
  puts "pins: clk on $layer_name at [format {%.3f %.3f} {*}$location], $edge edge"
}

# Sort the ports by rule
set sides {}
foreach port [get_ports *] {
  set name [get_name $port]
  if {$name eq $clock_pin} continue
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
