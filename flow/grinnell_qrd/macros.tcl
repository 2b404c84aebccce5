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

# Make the placement blockages of the plan (flow/grinnell_qrd/blockages.tcl),
# and cut the rows under the hard ones
source $::env(QRD_ROOT)/flow/grinnell_qrd/blockages.tcl
foreach planned [qrd_blockage_plan] {
  lassign $planned name kind x1 y1 x2 y2
  set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
  if {$kind eq "soft"} {
    $blockage setSoft
  } else {
    cut_rows_under $x1 $y1 $x2 $y2
  }
}
puts "macros: [llength [$block getBlockages]] placement blockages"
