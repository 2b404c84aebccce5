# Engine edge keep-out

# Keep the engine's own wires out of a band inside its edge on met1 to met4,
# with a gap at each pin. The top routes right up to the edge, and top wires
# touched engine met2 there (151 LVS shorts on the first top). The band is
# made only for detailed routing, because the global router then took the
# whole edge column of gcells for blocked and overflowed there.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set depth [expr {round($::env(QRD_EDGE_KEEPOUT) * $micron)}]
set gap [expr {round(0.6 * $micron)}]

proc keepout_spans {low high cuts} {
  set spans {}
  set start $low
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut from to
    if {$from > $start} { lappend spans [list $start $from] }
    set start [expr {max($start, $to)}]
  }
  if {$start < $high} { lappend spans [list $start $high] }
  return $spans
}

# Collect the pin gaps of each edge
set cuts {bottom {} top {} left {} right {}}
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  if {[$box yMin] < [$die yMin] + $depth} {
    dict lappend cuts bottom [list [expr {[$box xMin] - $gap}] [expr {[$box xMax] + $gap}]]
  }
  if {[$box yMax] > [$die yMax] - $depth} {
    dict lappend cuts top [list [expr {[$box xMin] - $gap}] [expr {[$box xMax] + $gap}]]
  }
  if {[$box xMin] < [$die xMin] + $depth} {
    dict lappend cuts left [list [expr {[$box yMin] - $gap}] [expr {[$box yMax] + $gap}]]
  }
  if {[$box xMax] > [$die xMax] - $depth} {
    dict lappend cuts right [list [expr {[$box yMin] - $gap}] [expr {[$box yMax] + $gap}]]
  }
}

# Block the band on each routing layer
set count 0
foreach name {met1 met2 met3 met4} {
  set layer [[ord::get_db_tech] findLayer $name]
  foreach span [keepout_spans [$die xMin] [$die xMax] [dict get $cuts bottom]] {
    odb::dbObstruction_create $block $layer [lindex $span 0] [$die yMin] [lindex $span 1] [expr {[$die yMin] + $depth}]
    incr count
  }
  foreach span [keepout_spans [$die xMin] [$die xMax] [dict get $cuts top]] {
    odb::dbObstruction_create $block $layer [lindex $span 0] [expr {[$die yMax] - $depth}] [lindex $span 1] [$die yMax]
    incr count
  }
  foreach span [keepout_spans [$die yMin] [$die yMax] [dict get $cuts left]] {
    odb::dbObstruction_create $block $layer [$die xMin] [lindex $span 0] [expr {[$die xMin] + $depth}] [lindex $span 1]
    incr count
  }
  foreach span [keepout_spans [$die yMin] [$die yMax] [dict get $cuts right]] {
    odb::dbObstruction_create $block $layer [expr {[$die xMax] - $depth}] [lindex $span 0] [$die xMax] [lindex $span 1]
    incr count
  }
}
puts "edge_keepout: $count obstructions in a [expr {$depth / double($micron)}] um band inside the edge"
