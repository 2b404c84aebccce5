# grinnell_qrd placement blockages

# The placement blockages of the top's floorplan, from the places that
# flow/grinnell_qrd/outline.py planned (QRD_* settings) and the sizes of the
# macros in the database. The macro stage (flow/grinnell_qrd/macros.tcl)
# makes them, and the floorplan check (scripts/check_floorplan.tcl) holds the
# placed top to them. Each entry is {name kind x1 y1 x2 y2}, kind hard or
# soft, in database units, in the order the macro stage makes them.
proc qrd_blockage_plan {} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set sram [[ord::get_db] findMaster sky130_sram_2kbyte_1rw1r_32x512_8]
  set engine [[ord::get_db] findMaster qrd_engine]
  if {$sram eq "NULL" || $engine eq "NULL"} { error "blockages: the SRAM or the engine master is missing" }
  set sram_width [expr {[$sram getWidth] / double($micron)}]
  set sram_height [expr {[$sram getHeight] / double($micron)}]
  set engine_width [expr {[$engine getWidth] / double($micron)}]
  set engine_height [expr {[$engine getHeight] / double($micron)}]
  set columns $::env(QRD_SRAM_COLUMNS)
  set plan {}

  # The gaps between SRAMs: hard but for buffers in the 100 um next to the
  # spine, where the address registers of the gap sit
  set cut [expr {round(100.0 * $micron)}]
  foreach row [list $::env(QRD_NORTH_ROW) $::env(QRD_SOUTH_ROW)] side {north south} {
    set number 0
    foreach left [lrange $columns 0 end-1] right [lrange $columns 1 end] {
      incr number
      set x1 [expr {round(($left + $sram_width) * $micron)}]
      set x2 [expr {round($right * $micron)}]
      set y1 [expr {round($row * $micron)}]
      set y2 [expr {round(($row + $sram_height) * $micron)}]
      if {$side eq "south"} {
        lappend plan [list "$side SRAM gap $number" hard $x1 $y1 $x2 [expr {$y2 - $cut}]]
        lappend plan [list "$side SRAM gap $number, spine end" soft $x1 [expr {$y2 - $cut}] $x2 $y2]
      } else {
        lappend plan [list "$side SRAM gap $number" hard $x1 [expr {$y1 + $cut}] $x2 $y2]
        lappend plan [list "$side SRAM gap $number, spine end" soft $x1 $y1 $x2 [expr {$y1 + $cut}]]
      }
    }
  }

  # The channels between the SRAM rows and the die edge, which carry the
  # write ports' wires. Their rows take only buffers and the tie cells of the
  # SRAMs' constant pins, which would have no legal place otherwise.
  set x1 [expr {round([lindex $columns 0] * $micron)}]
  set x2 [expr {round(([lindex $columns end] + $sram_width) * $micron)}]
  lappend plan [list "south edge channel" soft $x1 [$core yMin] $x2 [expr {round($::env(QRD_SOUTH_ROW) * $micron)}]]
  lappend plan [list "north edge channel" soft $x1 [expr {round(($::env(QRD_NORTH_ROW) + $sram_height) * $micron)}] $x2 [$core yMax]]

  # The channels between engines, which carry the wires between the two
  # spines. The placer filled them with back-substitution cells, whose wires
  # then overflowed the channels and spilled over the engines. Their mouths
  # in the spines stay free too, where the wires through a channel turn along
  # the spine: with cells up to the engines' edges, the detailed router
  # needed 20 iterations after each antenna repair to clear the met1 and met2
  # shorts at the mouths that carry the south banks' read data north.
  set y1 [expr {round($::env(QRD_ENGINE_ROW) * $micron)}]
  set y2 [expr {round(($::env(QRD_ENGINE_ROW) + $engine_height) * $micron)}]
  set mouth [expr {round($::env(QRD_CHANNEL_MOUTH) * $micron)}]
  set engines $::env(QRD_ENGINE_COLUMNS)
  set number 0
  foreach left [lrange $engines 0 end-1] right [lrange $engines 1 end] {
    incr number
    set x1 [expr {round(($left + $engine_width) * $micron)}]
    set x2 [expr {round($right * $micron)}]
    lappend plan [list "engine channel $number" soft $x1 $y1 $x2 $y2]
    lappend plan [list "engine channel $number, south mouth" soft [expr {$x1 - $mouth}] [expr {$y1 - $mouth}] [expr {$x2 + $mouth}] $y1]
    lappend plan [list "engine channel $number, north mouth" soft [expr {$x1 - $mouth}] $y2 [expr {$x2 + $mouth}] [expr {$y2 + $mouth}]]
  }

  # The channel east of the last engine, whose north mouth overflowed once
  # its logic crowded in (131 overflow at global route, all within 150 um of
  # that corner), and the west mouths of the first engine
  set x1 [expr {round(([lindex $engines end] + $engine_width) * $micron)}]
  lappend plan [list "east engine channel" soft $x1 $y1 [$core xMax] $y2]
  set x1 [expr {round([lindex $engines 0] * $micron)}]
  lappend plan [list "first engine, south-west mouth" soft [expr {$x1 - $mouth}] [expr {$y1 - $mouth}] [expr {$x1 + $mouth}] $y1]
  lappend plan [list "first engine, north-west mouth" soft [expr {$x1 - $mouth}] $y2 [expr {$x1 + $mouth}] [expr {$y2 + $mouth}]]
  return $plan
}
