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
} else {
  estimate_parasitics -placement
}

proc add {group corner value} {
  upvar times times
  dict lappend times $corner,$group [expr {$value * 1e9}]
}

# Collect the arrivals
set times {}
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  dict for {pin corners} $pins {
    dict for {corner value} $corners { add "top registers" $corner $value }
  }
}
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  if {$cell ni {sky130_sram_2kbyte_1rw1r_32x512_8 qrd_engine}} continue
  set group [expr {$cell eq "qrd_engine" ? "engine clock pins" : "SRAM clock pins"}]
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {![string match clk* [get_property $pin lib_pin_name]]} continue
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    dict for {clock corners} $found {
      dict for {corner value} $corners { add $group $corner $value }
    }
  }
}

# Report each group
foreach key [lsort [dict keys $times]] {
  lassign [split $key ","] corner group
  set values [lsort -real [dict get $times $key]]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "clock: %-6s %-18s %5d pins  min %6.3f  mean %6.3f  max %6.3f ns" $corner $group \
    [llength $values] [lindex $values 0] $mean [lindex $values end]]
}
if {![llength [dict keys $times]]} { error "clock_report: no clock arrivals found" }
