# Port cells at the pins

source $::env(QRD_ROOT)/flow/place_hook.tcl

# Move the buffer of every port beside its pin, so that the top sees a short
# and known load. The placer put them near the logic, which left up to 270 fF
# of wire on an input pin. Repair then buffers the wire inside.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set inset [expr {round(3.0 * $micron)}]
set diode [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set moved 0
set diodes 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} continue
  set inst [[lindex $iterms 0] getInst]
  set master [$inst getMaster]

  # Place the cell's centre on the pin, inside the core
  set pin [$bterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset)}]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  incr moved

  # Protect each input inside the partition, since the top's long wires
  # reach these pins and the abstract gives the top no diode to count on
  if {[$bterm getIoType] eq "INPUT"} {
    set protection [odb::dbInst_create $block $diode port_diode_[regsub -all {[][]} [$bterm getName] _]]
    [$protection findITerm DIODE] connect $net
    $protection setLocation [expr {$x - [$diode getWidth] / 2}] [expr {$y - [$diode getHeight] / 2}]
    $protection setPlacementStatus PLACED
    incr diodes
  }
}
global_connect
puts "port_cells: $moved port cells moved to their pins, $diodes input diodes added"
