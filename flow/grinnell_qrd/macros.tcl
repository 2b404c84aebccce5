# grinnell_qrd macro placement

# Place the SRAMs in two rows and the engines in the band between the spines,
# at the places that flow/grinnell_qrd/outline.py planned. Instances are
# found by their master and by the name of the wrapper they sit in.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8

proc instance_of {master prefix} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set name [$inst getName]
    if {$name eq $prefix || [string match "$prefix\[./\]*" $name]} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "macros: [llength $found] instances of $master in $prefix" }
  return [lindex $found 0]
}

proc put {inst x y orientation} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
  $inst setPlacementStatus FIRM
  puts [format "macros: %-20s at %9.3f %9.3f %s" [$inst getName] $x $y $orientation]
}

# Cut the rows under a hard blockage, so that no tap lands in it.
proc cut_rows_under {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y2 || [$box yMax] <= $y1 || [$box xMax] <= $x1 || [$box xMin] >= $x2} continue
    set site [$row getSite]
    set width [$site getWidth]
    set name [$row getName]
    set y [$box yMin]
    set orient [$row getOrient]
    set left [expr {($x1 - [$box xMin]) / $width}]
    set right_start [expr {[$box xMin] + (($x2 - [$box xMin] + $width - 1) / $width) * $width}]
    set right [expr {([$box xMax] - $right_start) / $width}]
    odb::dbRow_destroy $row
    if {$left > 0} { odb::dbRow_create $block ${name}_w $site [$box xMin] $y $orient HORIZONTAL $left $width }
    if {$right > 0} { odb::dbRow_create $block ${name}_e $site $right_start $y $orient HORIZONTAL $right $width }
  }
}

# Place the SRAM rows, read ports towards the spines
foreach prefix {u_sb0 u_bank0 u_bank1} x $::env(QRD_SRAM_COLUMNS) {
  put [instance_of $sram_master $prefix] $x $::env(QRD_NORTH_ROW) MX
}
foreach prefix {u_sb1 u_bank2 u_bank3} x $::env(QRD_SRAM_COLUMNS) {
  put [instance_of $sram_master $prefix] $x $::env(QRD_SOUTH_ROW) R0
}

# Place the engines
foreach prefix {u_engine0 u_engine1 u_engine2 u_engine3} x $::env(QRD_ENGINE_COLUMNS) {
  put [instance_of qrd_engine $prefix] $x $::env(QRD_ENGINE_ROW) R0
}

# Block the gaps between SRAMs, except for buffers in the 100 um next to the
# spine, where the address registers of the gap sit
set mouth 100.0
foreach row [list $::env(QRD_NORTH_ROW) $::env(QRD_SOUTH_ROW)] {
  set columns $::env(QRD_SRAM_COLUMNS)
  set height [expr {[[[ord::get_db] findMaster $sram_master] getHeight] / double($micron)}]
  set width [expr {[[[ord::get_db] findMaster $sram_master] getWidth] / double($micron)}]
  set spine_side [expr {$row == $::env(QRD_NORTH_ROW) ? "bottom" : "top"}]
  foreach left [lrange $columns 0 end-1] right [lrange $columns 1 end] {
    set x1 [expr {round(($left + $width) * $micron)}]
    set x2 [expr {round($right * $micron)}]
    set y1 [expr {round($row * $micron)}]
    set y2 [expr {round(($row + $height) * $micron)}]
    set cut [expr {round($mouth * $micron)}]
    if {$spine_side eq "top"} {
      odb::dbBlockage_create $block $x1 $y1 $x2 [expr {$y2 - $cut}]
      cut_rows_under $x1 $y1 $x2 [expr {$y2 - $cut}]
      [odb::dbBlockage_create $block $x1 [expr {$y2 - $cut}] $x2 $y2] setSoft
    } else {
      odb::dbBlockage_create $block $x1 [expr {$y1 + $cut}] $x2 $y2
      cut_rows_under $x1 [expr {$y1 + $cut}] $x2 $y2
      [odb::dbBlockage_create $block $x1 $y1 $x2 [expr {$y1 + $cut}]] setSoft
    }
  }
}
# Keep logic out of the channels between the SRAM rows and the die edge, which
# carry the write ports' wires. Their rows take only buffers and the tie cells
# of the SRAMs' constant pins, which would have no legal place otherwise.
set core [$block getCoreArea]
set x1 [expr {round([lindex $columns 0] * $micron)}]
set x2 [expr {round(([lindex $columns end] + $width) * $micron)}]
[odb::dbBlockage_create $block $x1 [$core yMin] $x2 [expr {round($::env(QRD_SOUTH_ROW) * $micron)}]] setSoft
[odb::dbBlockage_create $block $x1 [expr {round(($::env(QRD_NORTH_ROW) + $height) * $micron)}] $x2 [$core yMax]] setSoft

# Keep logic out of the channels between engines, which carry the wires
# between the two spines. The placer filled them with back-substitution cells,
# whose wires then overflowed the channels and spilled over the engines.
set engine_master [[instance_of qrd_engine u_engine0] getMaster]
set engine_width [expr {[$engine_master getWidth] / double($micron)}]
set engine_height [expr {[$engine_master getHeight] / double($micron)}]
set y1 [expr {round($::env(QRD_ENGINE_ROW) * $micron)}]
set y2 [expr {round(($::env(QRD_ENGINE_ROW) + $engine_height) * $micron)}]
# Keep the channels' mouths in the spines free too, where the wires through
# a channel turn along the spine. With cells up to the engines' edges, the
# detailed router needed 20 iterations after each antenna repair to clear
# the met1 and met2 shorts at the mouths that carry the south banks' read
# data north.
set mouth [expr {round($::env(QRD_CHANNEL_MOUTH) * $micron)}]
foreach left [lrange $::env(QRD_ENGINE_COLUMNS) 0 end-1] right [lrange $::env(QRD_ENGINE_COLUMNS) 1 end] {
  set x1 [expr {round(($left + $engine_width) * $micron)}]
  set x2 [expr {round($right * $micron)}]
  [odb::dbBlockage_create $block $x1 $y1 $x2 $y2] setSoft
  [odb::dbBlockage_create $block [expr {$x1 - $mouth}] [expr {$y1 - $mouth}] [expr {$x2 + $mouth}] $y1] setSoft
  [odb::dbBlockage_create $block [expr {$x1 - $mouth}] $y2 [expr {$x2 + $mouth}] [expr {$y2 + $mouth}]] setSoft
}
# The same for the channel east of the last engine, whose north mouth
# overflowed once its logic crowded in (131 overflow at global route, all
# within 150 um of that corner)
set x1 [expr {round(([lindex $::env(QRD_ENGINE_COLUMNS) end] + $engine_width) * $micron)}]
[odb::dbBlockage_create $block $x1 $y1 [$core xMax] $y2] setSoft
set x1 [expr {round([lindex $::env(QRD_ENGINE_COLUMNS) 0] * $micron)}]
[odb::dbBlockage_create $block [expr {$x1 - $mouth}] [expr {$y1 - $mouth}] [expr {$x1 + $mouth}] $y1] setSoft
[odb::dbBlockage_create $block [expr {$x1 - $mouth}] $y2 [expr {$x1 + $mouth}] [expr {$y2 + $mouth}]] setSoft
puts "macros: [llength [$block getBlockages]] placement blockages"
