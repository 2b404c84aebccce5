# Stage timing report

# Time a stage's database at both corners, and count the failing setup
# endpoints by the unit they sit in. Stages before routing use placement
# parasitics, the final layout its extracted SPEF.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(QRD_REPORT_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
if {[string match {[456]_*} $stage]} { set ::clock_tree_built 1 }
read_sdc $::env(QRD_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$stage eq "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  estimate_parasitics -placement
}
set report $::env(REPORTS_DIR)/qrd_$stage.timing.rpt

proc endpoint_unit {path} {
  set parts [split [get_full_name [get_property $path endpoint]] "/."]
  if {[llength $parts] <= 2} { return "(top)" }
  return [join [lrange $parts 0 end-2] /]
}

# Summarize slack by corner
set lines {}
set units {}
foreach corner $::env(CORNERS) {
  foreach delay {max min} {
    set wns ""
    foreach path [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 1 -sort_by_slack] {
      set slack [get_property $path slack]
      if {$wns eq "" || $slack < $wns} { set wns $slack }
    }
    if {$wns eq ""} { error "report: no $delay paths at $corner" }
    set failing [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max 0]
    set tns 0.0
    foreach path $failing {
      set tns [expr {$tns + [get_property $path slack]}]
      if {$delay eq "max" && $corner eq [lindex $::env(CORNERS) 0]} { dict incr units [endpoint_unit $path] }
    }
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    lappend lines [format "%s %s wns %.3f tns %.2f failing %d" $corner $check $wns $tns [llength $failing]]
  }
}

set handle [open $report w]
foreach line $lines {
  puts $handle $line
  puts "report: $line"
}
puts $handle "failing setup endpoints at [lindex $::env(CORNERS) 0] by unit:"
foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $units] {
  puts $handle [format "  %6d %s" $count $unit]
  puts [format "report: %6d failing in %s" $count $unit]
}
close $handle
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {fanout cap slew} >> $report
report_checks -path_delay min -group_path_count 5 -sort_by_slack >> $report
report_design_area >> $report
puts "report: written to $report"
