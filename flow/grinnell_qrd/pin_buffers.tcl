# Buffers at far-driven engine inputs

source $::env(QRD_ROOT)/flow/place_hook.tcl

# A long top wire into an engine input breaks the antenna rule at the pin's
# gate, which lies inside the engine, where the top can put no diode, and the
# engine's own port diode stops counting past about 13,000 of side-area
# ratio. The ECO used to buffer the pins still failing after the detailed
# route's repair. A buffer beside the pin, outside the engine, ends the long
# wire at a cell's gate, where a diode can go, and leaves the pin a short
# stub. Every input whose driver lies farther than QRD_PIN_BUFFER_SPAN (um)
# from it gets one here, before the tree and the routes are built.
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set span [expr {$::env(QRD_PIN_BUFFER_SPAN) * $micron}]
set gap 5.0
set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]

# Find the driver's place: an output pin of a cell or an input port
proc driver_xy {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {$found} { return [list $x $y] }
      set box [[$iterm getInst] getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return {}
}

set added 0
set engines 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "qrd_engine"} continue
  incr engines
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    set driver [driver_xy $net]
    if {![llength $driver]} continue
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {abs($x - [lindex $driver 0]) + abs($y - [lindex $driver 1]) <= $span} continue

    # Put the buffer just outside the engine's edge nearest to the pin, and
    # hold the stub, so that repair keeps it short
    set below [expr {$y - [$box yMin]}]
    set above [expr {[$box yMax] - $y}]
    set spot_y [expr {$below < $above ? [$box yMin] / $micron - $gap : [$box yMax] / $micron + $gap}]
    set buffer [odb::dbInst_create $block $master pin_buffer_$added]
    set stub [odb::dbNet_create $block pin_buffer_net_$added]
    $iterm disconnect
    $iterm connect $stub
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $stub
    $buffer setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($spot_y * $micron)}]
    $buffer setPlacementStatus PLACED
    $stub setDoNotTouch 1
    incr added
  }
}
if {!$engines} { error "pin_buffers: no engine instance" }
global_connect
puts "pin_buffers: $added buffers at engine inputs driven from over $::env(QRD_PIN_BUFFER_SPAN) um away"
