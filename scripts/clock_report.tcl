# Clock arrival report

# Compare the clock arrival at the top's own registers, at the SRAM clock
# pins and at the engines' clock pins, at each corner. The SDC's clock arrival
# helpers give the times.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(QRD_REPORT_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
set ::clock_tree_built 1
read_sdc $::env(QRD_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$stage eq "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} elseif {$stage eq "5_1_grt"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

proc add {group corner value} {
  upvar times times
  dict lappend times $corner,$group [expr {$value * 1e9}]
}

# Return the worse of a pin's rising and falling slew at a corner, in ns
proc slew_at {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set scene [list [sta::find_scene $corner]]
  set worst 0.0
  foreach edge {rise fall} {
    set value [$vertex slew_scenes_string $edge $scene max 0 4]
    if {[string is double -strict $value]} { set worst [expr {max($worst, $value)}] }
  }
  return $worst
}

proc instance_of {pin} {
  return [get_full_name [$pin instance]]
}

# Return the mean clock tree path of the engine's view at a corner, in ns
proc engine_insertion {corner} {
  set key [string toupper $corner]_LIB_FILES
  if {![info exists ::env($key)]} { return 0.0 }
  foreach path $::env($key) {
    if {![string match *qrd_engine_*.lib $path]} continue
    set handle [open $path]
    set text [read $handle]
    close $handle
    set values [regexp -all -inline {(?:min|max)_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-\d.]+)"\)} $text]
    set found [lmap {whole value} $values { set value }]
    if {[llength $found]} { return [expr {[tcl::mathop::+ {*}$found] / [llength $found]}] }
  }
  return 0.0
}

# Collect the arrivals and slews
set times {}
set slews {}
set register_times {}
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  dict for {pin corners} $pins {
    dict for {corner value} $corners {
      add "top registers" $corner $value
      dict set register_times $corner [instance_of $pin] [expr {$value * 1e9}]
      dict lappend slews $corner,top\ registers [slew_at $pin $corner]
    }
  }
}
set macro_pins {}
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  if {$cell ni {sky130_sram_2kbyte_1rw1r_32x512_8 qrd_engine}} continue
  set group [expr {$cell eq "qrd_engine" ? "engine clock pins" : "SRAM clock pins"}]
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {![string match clk* [get_property $pin lib_pin_name]]} continue
    lappend macro_pins [list $group $pin]
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    dict for {clock corners} $found {
      dict for {corner value} $corners {
        add $group $corner $value
        dict set macro_times $corner [get_full_name $pin] [expr {$value * 1e9}]
        dict lappend slews $corner,$group [slew_at $pin $corner]
      }
    }
  }
}

# Report each group
foreach key [lsort [dict keys $times]] {
  lassign [split $key ","] corner group
  set values [lsort -real [dict get $times $key]]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set slew [tcl::mathfunc::max {*}[dict get $slews $key]]
  set over [llength [lmap value [dict get $slews $key] { if {$value <= 1.0} continue; set value }]]
  puts [format "clock: %-6s %-18s %5d pins  min %6.3f  mean %6.3f  max %6.3f  skew %6.3f ns  slew %5.0f ps  %d over 1 ns" \
    $corner $group [llength $values] [lindex $values 0] $mean [lindex $values end] \
    [expr {[lindex $values end] - [lindex $values 0]}] [expr {1000 * $slew}] $over]
}
if {![llength [dict keys $times]]} { error "clock_report: no clock arrivals found" }

# Find the registers at the ports, as sign-off does in the functional mode,
# where the scan and test controls are held and the reset is bounded
set inputs {}
foreach port [all_inputs] {
  set name [get_name $port]
  if {$name in {clk rst_n scan_en test_mode} || [string match scan_in* $name]} continue
  lappend inputs $port
}
set at_ports {}
foreach pin [get_fanout -from $inputs -endpoints_only -flat] { dict set at_ports [instance_of $pin] 1 }
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  if {[get_property $pin is_port]} continue
  dict set at_ports [instance_of $pin] 1
}

# Report the port skew: the registers at the ports against the mean of all
dict for {corner registers} $register_times {
  set all [dict values $registers]
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set worst 0.0
  set worst_name none
  set count 0
  dict for {name value} $registers {
    if {![dict exists $at_ports $name]} continue
    incr count
    if {abs($value - $mean) > $worst} {
      set worst [expr {abs($value - $mean)}]
      set worst_name $name
    }
  }
  puts [format "clock: %-6s port skew %6.3f ns over %d port registers (%s), mean %6.3f ns" $corner $worst $count \
    $worst_name $mean]
}

# Compare each SRAM clock pin with the registers that launch into its port
# and capture from it, and each engine's pin plus its own insertion delay
# with the top registers' mean
foreach entry $macro_pins {
  lassign $entry group pin
  set inst [$pin instance]
  set name [get_full_name $pin]
  if {$group eq "engine clock pins"} {
    dict for {corner registers} $register_times {
      set all [dict values $registers]
      set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
      set inside [engine_insertion $corner]
      set arrival [dict get $macro_times $corner $name]
      puts [format "clock: %-6s %-28s at %6.3f, inside %6.3f, registers %6.3f against a mean of %6.3f (%+.3f) ns" \
        $corner $name $arrival $inside [expr {$arrival + $inside}] $mean [expr {$arrival + $inside - $mean}]]
    }
    continue
  }
  set port [string index [get_property $pin lib_pin_name] end]
  set data {}
  set reads {}
  foreach data_pin [get_pins -of_objects $inst] {
    set pin_name [get_property $data_pin lib_pin_name]
    if {![regexp "^(csb|web|wmask|addr|din)$port" $pin_name] && ![regexp "^dout$port" $pin_name]} continue
    if {[string match dout* $pin_name]} { lappend reads $data_pin } else { lappend data $data_pin }
  }
  set related {}
  foreach start [get_fanin -to $data -startpoints_only -flat] {
    if {![get_property $start is_port]} { dict set related [instance_of $start] 1 }
  }
  foreach end [get_fanout -from $reads -endpoints_only -flat] {
    if {![get_property $end is_port]} { dict set related [instance_of $end] 1 }
  }
  dict for {corner registers} $register_times {
    set values {}
    foreach register [dict keys $related] {
      if {[dict exists $registers $register]} { lappend values [dict get $registers $register] }
    }
    if {![llength $values]} continue
    set values [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set arrival [dict get $macro_times $corner $name]
    puts [format "clock: %-6s %-28s at %6.3f, %4d registers %6.3f to %6.3f, mean %6.3f (%+.3f) ns" $corner $name \
      $arrival [llength $values] [lindex $values 0] [lindex $values end] $mean [expr {$arrival - $mean}]]
  }
}

# The worst setup slack through each SRAM's read port at each corner. The
# port launches on the clock's falling edge, so its capture register has half
# a cycle (the specification's SRAM capture budget).
set reports 0
foreach inst [get_cells *] {
  if {[get_property $inst ref_name] ne "sky130_sram_2kbyte_1rw1r_32x512_8"} continue
  set reads [get_pins -of_objects $inst -filter "direction == output"]
  set reads [lmap pin $reads { if {![string match dout1* [get_property $pin lib_pin_name]]} continue; set pin }]
  if {![llength $reads]} { error "clock_report: no read port pins on [get_full_name $inst]" }
  foreach corner [dict keys $register_times] {
    set path [find_timing_paths -through $reads -path_delay max -corner $corner]
    if {![llength $path]} { error "clock_report: no path through the read port of [get_full_name $inst] at $corner" }
    puts [format "clock: %-6s read port %-18s worst setup slack %6.3f ns to %s" $corner [get_full_name $inst] \
      [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    incr reports
  }
}
if {!$reports} { error "clock_report: no SRAM read port found" }
