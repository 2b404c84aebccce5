# Post-route repair

# One round of timing and electrical repair on a routed database, with
# incremental global and detailed routing of the nets it changed

source $::env(SCRIPTS_DIR)/load.tcl
set source $::env(QRD_ECO_SOURCE)
load_design $source.odb 5_route.sdc
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]

# Time the routed layout with the wires that flow/eco_extract.tcl extracted
# from it, with the timing set-up of flow/eco_timing.tcl.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/${source}_$corner.spef
}
source $::env(QRD_ROOT)/flow/eco_timing.tcl

# Keep a record of every cell's place and master, and of every net's pins
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} { dict set pins_before [$net getName] [net_pins $net] }
}

# Find the macro input pins that break the antenna rule. A diode cannot go
# beside such a gate, which lies inside the macro, and the diodes that the
# repair puts outside it stop counting past about 13,000 of side-area ratio,
# which the long top nets into the engines' read-data and dispatch pins
# exceeded. A buffer beside the pin, outside the macro, ends the long wire at
# a cell's gate, where the repair can work, and leaves the pin a short stub.
# Return the instance of a pin as the antenna report names it: instance names
# keep their escapes there, as in the database
proc pin_instance {pin} {
  return [[ord::get_db_block] findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
}
set antenna_report $::env(REPORTS_DIR)/${source}_eco_antennas.log
check_antennas -report_file $antenna_report
set macro_pins {}
set gate_pins {}
set handle [open $antenna_report]
set pin ""
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} continue
  if {$pin eq "" || ![string match *VIOLATED* $line]} continue
  set inst [pin_instance $pin]
  if {$inst eq "NULL"} { error "eco: cannot find the instance of $pin in $antenna_report" }
  if {[[$inst getMaster] isBlock] && $pin ni $macro_pins} { lappend macro_pins $pin }
  if {![[$inst getMaster] isBlock] && $pin ni $gate_pins} { lappend gate_pins $pin }
}
close $handle

# Return a point a few microns outside a macro, beside one of its pins
proc outside_pin {iterm gap} {
  set micron [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set pin [$iterm getBBox]
  set box [[$iterm getInst] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2 / $micron}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2 / $micron}]
  set sides [list \
    [list [expr {$x - [$box xMin] / $micron}] [expr {[$box xMin] / $micron - $gap}] $y] \
    [list [expr {[$box xMax] / $micron - $x}] [expr {[$box xMax] / $micron + $gap}] $y] \
    [list [expr {$y - [$box yMin] / $micron}] $x [expr {[$box yMin] / $micron - $gap}]] \
    [list [expr {[$box yMax] / $micron - $y}] $x [expr {[$box yMax] / $micron + $gap}]]]
  return [lrange [lindex [lsort -real -index 0 $sides] 0] 1 2]
}

# Repair on the extracted wires. The edge keep-out is taken away while the
# global router runs, and made again for the detailed router.
remove_fillers
if {[info exists ::env(PRE_DETAIL_ROUTE_TCL)]} {
  foreach obstruction [$block getObstructions] { odb::dbObstruction_destroy $obstruction }
}
source $::env(QRD_ROOT)/flow/grt_hook.tcl
global_route -start_incremental
foreach pin $macro_pins {
  set iterm [[pin_instance $pin] findITerm [string range $pin [expr {[string last / $pin] + 1}] end]]
  set spot [outside_pin $iterm 5.0]
  set before_buffer [llength [$block getInsts]]
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins [get_pins $pin] -location $spot \
    -buffer_name antenna_buffer -net_name antenna_buffer_net
  if {[llength [$block getInsts]] != $before_buffer + 1} { error "eco: no buffer went in front of $pin" }
  # Keep the timing repair from taking the buffer out again. Its output net
  # is held, not the buffer, whose input net repair may still buffer.
  [$iterm getNet] setDoNotTouch 1
  puts "eco: buffer beside $pin at $spot for its antenna"
}

# Split the long nets whose far loads miss the slew limit on the extracted
# wires, or break the antenna rule after the route's repair. The resizer
# repairs with wire-load estimates here (EST-0027), which have no wire
# resistance, so it left such nets as they were: on the routed top, seven
# scan nets between the north and south rows and one crossbar net ran about
# 1.2 mm from a buf_12 to one load, with up to 1.26 ns at the load, and
# nets of 600 to 800 um along the north edge of the engines kept their
# antenna misses through three repair rounds, one with 41 diodes. A buffer
# halfway to the far loads drives them instead, with the far diodes that
# the route's antenna repair put beside them: left on the first half, they
# kept its wire as long as before, and three rounds of splits left up to
# 1.34 ns of slew at such diodes (runs/route_1_1.rst). A halfway point on
# an engine or an SRAM moves just outside its nearer side edge, into the
# channel, at the same height. A level turns this on with the span from
# which a net counts as long (QRD_ECO_SPLIT_SPAN, um); the engine's ECO
# clears its slews without it.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} { lappend pins $pin }
  }
  return $pins
}
proc iterm_xy {iterm} {
  set micron [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / $micron}] [expr {$y / $micron}]]
}
proc clear_of_macros {x y gap} {
  set micron [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / $micron}]
    set x1 [expr {[$box xMax] / $micron}]
    if {$x < $x0 - $gap || $x > $x1 + $gap || $y < [$box yMin] / $micron - $gap || $y > [$box yMax] / $micron + $gap} continue
    set x [expr {$x - $x0 < $x1 - $x ? $x0 - $gap : $x1 + $gap}]
  }
  return [list $x $y]
}
set slow_nets {}
foreach pin [concat [slew_violators] $gate_pins] {
  # A port among the slew violators has a held net (flow/eco_timing.tcl),
  # and repair of its driver's input net is left to the resizer below
  if {[string first / $pin] < 0} {
    if {[llength [get_ports -quiet $pin]] != 1} { error "eco: $pin in the slew report is neither a pin nor a port" }
    puts "eco: port $pin misses its slew limit; its net is held"
    continue
  }
  # The timing report drops the escapes of the instance names
  set inst [pin_instance $pin]
  if {$inst eq "NULL"} { set inst [pin_instance [string map {[ \\[ ] \\]} $pin]] }
  if {$inst eq "NULL"} { error "eco: cannot find the instance of $pin in the slew or antenna report" }
  set iterm [$inst findITerm [string range $pin [expr {[string last / $pin] + 1}] end]]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net isDoNotTouch]} continue
  dict set slow_nets [$net getName] $net
}
# Put a buffer halfway between a net's driver and the centre of its loads
# that lie span um or more from it, and give it those loads, with the far
# diodes among them. Return the spot, the number of far loads and diodes,
# and one far pin, or nothing if no load but diodes lies so far.
proc split_far {net driver span cell name} {
  lassign [iterm_xy $driver] dx dy
  set far {}
  set n 0
  set sx 0.0
  set sy 0.0
  foreach load [$net getITerms] {
    if {$load eq $driver} continue
    lassign [iterm_xy $load] lx ly
    if {abs($lx - $dx) + abs($ly - $dy) < $span} continue
    set pin [[$load getInst] getName]/[[$load getMTerm] getName]
    set found [get_pins -quiet $pin]
    if {[llength $found] != 1} { error "eco: cannot find the pin $pin" }
    lappend far $found
    set sink $load
    if {[[[$load getInst] getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} continue
    incr n
    set sx [expr {$sx + $lx}]
    set sy [expr {$sy + $ly}]
  }
  if {!$n} { return "" }
  set spot [clear_of_macros [expr {($dx + $sx / $n) / 2}] [expr {($dy + $sy / $n) / 2}] 5.0]
  set block [ord::get_db_block]
  set before [llength [$block getNets]]
  insert_buffer -buffer_cell $cell -load_pins $far -location $spot -buffer_name $name -net_name ${name}_net
  if {[llength [$block getNets]] != $before + 1} { error "eco: no buffer went into [$net getName]" }
  return [list $spot $n [expr {[llength $far] - $n}] $sink]
}
proc driver_iterm {net} {
  set driver ""
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} { set driver $candidate }
  }
  return $driver
}
set split_nets {}
if {![info exists ::env(QRD_ECO_SPLIT_SPAN)]} { set slow_nets {} }
foreach net [dict values $slow_nets] {
  set driver [driver_iterm $net]
  if {$driver eq "" || [llength [$net getBTerms]]} continue
  set split [split_far $net $driver $::env(QRD_ECO_SPLIT_SPAN) sky130_fd_sc_hd__buf_8 slew_split]
  if {$split eq ""} continue
  lassign $split spot far diodes
  dict set split_nets [$net getName] $spot
  puts "eco: net [$net getName] split at $spot, $far far loads and $diodes diodes"
}
puts "eco: [dict size $split_nets] long nets split for slew or antenna"

# Split the clock tree's nets whose sinks lie far from their driver in the
# same way, with a clock buffer. On the top the tree builder gave the
# accumulator clocks of back-substitution's rows, whose registers spread
# over about 700 um, nets of 7 to 9 sinks across 575 to 704 um from a
# clkbuf_16, and sign-off read up to 180 ps of clock slew at tt, where 150
# is the limit (runs/route_1_1.rst). A level turns this on with the span
# from which a sink counts as far (QRD_ECO_CLOCK_SPAN, um); the nets of the
# tree builder only, since a level's own trunk has its own spacing.
set clock_splits 0
if {[info exists ::env(QRD_ECO_CLOCK_SPAN)]} {
  foreach net [$block getNets] {
    if {![string match clknet_* [$net getName]]} continue
    set driver [driver_iterm $net]
    if {$driver eq ""} continue
    set split [split_far $net $driver $::env(QRD_ECO_CLOCK_SPAN) sky130_fd_sc_hd__clkbuf_16 clock_split]
    if {$split eq ""} continue
    lassign $split spot far diodes sink
    [$sink getNet] setSigType CLOCK
    incr clock_splits
    puts "eco: clock net [$net getName] split at $spot, $far far sinks"
  }
}
puts "eco: $clock_splits clock nets split"

# A level can give the ECO's electrical repair margins of its own
# (QRD_ECO_SLEW_MARGIN, QRD_ECO_CAP_MARGIN) in place of the flow's
foreach {name own} {SLEW_MARGIN QRD_ECO_SLEW_MARGIN CAP_MARGIN QRD_ECO_CAP_MARGIN} {
  if {[info exists ::env($own)]} { set ::env($name) $::env($own) }
}
repair_design_helper
repair_timing_helper
restore_port_cells
foreach pin $macro_pins {
  set iterm [[pin_instance $pin] findITerm [string range $pin [expr {[string last / $pin] + 1}] end]]
  foreach driver [[$iterm getNet] getITerms] {
    if {[$driver isOutputSignal]} { puts "eco: $pin is driven by [[$driver getInst] getName] ([[[$driver getInst] getMaster] getName])" }
  }
}

# Legalize only the new and resized cells, and the tie cells, whose padding
# (flow/place_hook.tcl) the legalizer keeps only for the cells it moves
proc legalize_changed {before} {
  set block [ord::get_db_block]
  set kept {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} continue
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
  detailed_placement
  foreach inst $kept { $inst setPlacementStatus PLACED }
}

# Repair puts the buffers of a long net along its route, and on the top that
# route crosses the engines, where no row is: the legalizer then moved such
# a buffer up to 850 um, and a buf_1 sized for a short wire drove 1.35 mm
# (5.8 ns of slew, setup -4.4 ns on the routed top, runs/top_route_3.rst).
# Repair again while legalization moves a new cell more than 20 um, with the
# wires estimated from the legal places (the extracted ones are kept for the
# first pass only).
# The soft blockages over the engine channels guided global placement only,
# and the legalizer honours them: take them away, so that the buffers of the
# split nets can stand in the channels.
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { odb::dbBlockage_destroy $blockage }
}
for {set pass 1} {$pass <= 3} {incr pass} {
  set placed {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} { dict set placed [$inst getName] [$inst getLocation] }
  }
  legalize_changed $before
  set moved 0
  dict for {name location} $placed {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    lassign $location x1 y1
    lassign [$inst getLocation] x2 y2
    if {abs($x2 - $x1) + abs($y2 - $y1) > 20 * [$block getDbUnitsPerMicron]} { incr moved }
  }
  puts "eco: legalization pass $pass moved $moved new cells more than 20 um"
  if {!$moved || $pass == 3} break
  # The resizer keeps the wire it estimated for a new net where it put the
  # cells; estimate every net again from the legal places. A level can leave
  # timing to the next round's extracted wires (QRD_ECO_MOVED_SETUP = 0) and
  # repair only slews and loads here.
  estimate_parasitics -placement
  repair_design_helper
  if {![info exists ::env(QRD_ECO_MOVED_SETUP)] || $::env(QRD_ECO_MOVED_SETUP)} { repair_timing_helper }
  restore_port_cells
}
check_placement -verbose

# Unroute every net whose pins changed, or that reaches a new, resized or
# moved cell, so that the router connects it afresh
set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set changed $name $net
  }
}
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} { incr added }
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set changed [$net getName] $net
  }
}
# The nets of pins for which an earlier attempt of this round found no
# access point are routed afresh too (flow/stage.py)
set reroute $::env(RESULTS_DIR)/${source}.reroute
if {[file isfile $reroute]} {
  set handle [open $reroute]
  foreach pin [split [string trim [read $handle]] "\n"] {
    set inst [pin_instance $pin]
    if {$inst eq "NULL"} { error "eco: cannot find the instance of $pin in $reroute" }
    set iterm [$inst findITerm [string range $pin [expr {[string last / $pin] + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: cannot find the net of $pin in $reroute" }
    dict set changed [[$iterm getNet] getName] [$iterm getNet]
    puts "eco: $pin had no access point, so [[$iterm getNet] getName] is routed afresh"
  }
  close $handle
}
global_route -end_incremental

foreach net [dict values $changed] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $changed] nets rerouted, $added cells added"
if {[info exists ::env(PRE_DETAIL_ROUTE_TCL)]} { source $::env(PRE_DETAIL_ROUTE_TCL) }

# Route the changed nets and repair antennas
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
if {![design_is_routed]} { error "eco: unrouted nets remain" }

# Fill and connect. Release the holds of flow/eco_timing.tcl first, because
# global_connect skips a held cell, and the route's repair leaves port buffers
# with no supply connection until then (wire13000 on scan_out[6] of the top).
filler_placement $::env(FILL_CELLS)
check_placement
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
global_connect

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
