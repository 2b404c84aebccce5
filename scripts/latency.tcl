# Clock latency to the earliest and latest sink

# Return {edge min max sinks} for the rise and the fall edge of the clock, as
# report_clock_latency gives them, with the latency inside macros' timing
# views when internal is 1. The minimum stands in the report's first column
# and the maximum in its second.
proc clock_latency_edges {clock internal} {
  set flags [expr {$internal ? "-include_internal_latency" : ""}]
  sta::with_output_to_variable text [list report_clock_latency -clocks $clock -digits 4 {*}$flags]
  set lines [split $text "\n"]
  set edges {}
  for {set index 0} {$index < [llength $lines]} {incr index} {
    if {![regexp {^(rise|fall) -> } [lindex $lines $index] -> edge]} continue
    set sinks {}
    set total {}
    for {set next [expr {$index + 1}]} {$next < [llength $lines]} {incr next} {
      set line [lindex $lines $next]
      if {[regexp {^( *)([-\d.]+)\s+network latency (\S+)} $line -> indent value pin]} {
        lappend sinks "[expr {[string length $indent] < 6 ? "min" : "max"}] $value $pin"
      } elseif {[regexp {^\s*([-\d.]+)\s+([-\d.]+) latency$} $line -> low high]} {
        set total [list $low $high]
        break
      }
    }
    if {![llength $total]} { error "clock_latency: no latency after the $edge edge of $clock" }
    lappend edges [list $edge {*}$total [join $sinks ", "]]
  }
  if {[llength $edges] != 2} { error "clock_latency: [llength $edges] of 2 edges of $clock reported" }
  return $edges
}
