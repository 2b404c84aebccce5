# Cell kinds that the floorplan's keep-outs tell apart

# A buffer is any one-input, one-output cell that does not invert.
proc is_buffer {master} {
  if {[$master isBlock] || [string match *inv* [$master getName]]} { return 0 }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    if {[$mterm getIoType] eq "INPUT"} { incr inputs }
    if {[$mterm getIoType] eq "OUTPUT"} { incr outputs }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

# A soft blockage takes buffers, tie cells and taps, and no other cell.
proc soft_keep_out_allows {master} {
  return [expr {[is_buffer $master] || [string match *__conb_1 [$master getName]] || [$master getType] eq "CORE_WELLTAP"}]
}

# A cell lies in a blockage when its centre is inside the blockage's box.
proc cell_inside {inst box} {
  set place [$inst getBBox]
  set x [expr {([$place xMin] + [$place xMax]) / 2}]
  set y [expr {([$place yMin] + [$place yMax]) / 2}]
  return [expr {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]}]
}
