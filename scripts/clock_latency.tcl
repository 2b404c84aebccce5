# Clock latency of a finished level at one corner

# Report the clock latency of the final layout as the level's timing model
# sees it: the same constraints without drivers and no source latency, one
# corner in a session (CORNERS names it). The report gives the earliest and
# the latest sink, with and without the latency inside the engines' views,
# so that you can compare it with the model's clock tree paths.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set ::env(QRD_NO_DRIVERS) 1
set ::clock_tree_built 1
read_sdc $::env(QRD_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/6_final.spef
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
foreach internal {0 1} {
  set flags [expr {$internal ? "-include_internal_latency" : ""}]
  # The body runs in the helper's own scope, so it is passed as a list
  sta::with_output_to_variable text [list report_clock_latency -clock clk {*}$flags]
  set lines [split $text "\n"]
  set found 0
  for {set index 0} {$index < [llength $lines]} {incr index} {
    if {![regexp {^(rise|fall) -> } [lindex $lines $index] -> edge]} continue
    set sinks {}
    set total {}
    for {set next [expr {$index + 1}]} {$next < [llength $lines]} {incr next} {
      set line [lindex $lines $next]
      # The minimum stands in the first column, the maximum in the second
      if {[regexp {^( *)([-\d.]+)\s+network latency (\S+)} $line -> indent value pin]} {
        lappend sinks "[expr {[string length $indent] < 6 ? "min" : "max"}] $value $pin"
      } elseif {[regexp {^\s*([-\d.]+)\s+([-\d.]+) latency$} $line -> low high]} {
        set total [list $low $high]
        break
      }
    }
    if {![llength $total]} { error "clock_latency: no latency after the $edge edge at $corner" }
    puts [format "latency: %-4s %-5s internal %d  min %6.3f  max %6.3f ns  sinks %s" $corner $edge $internal \
      {*}$total [join $sinks ", "]]
    incr found
  }
  if {$found != 2} { error "clock_latency: $found of 2 clock edges reported at $corner" }
}
