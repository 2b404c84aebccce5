# Hand-off view check

set level $::env(QRD_LEVEL)
set mode $::env(QRD_VIEW_MODE)
set views $::env(QRD_VIEWS)
set folder $views/$level
set pdk $::env(PDK_ROOT)
set platform $::env(FLOW_HOME)/platforms/sky130hd
set sram sky130_sram_2kbyte_1rw1r_32x512_8
set periods {func 12.12 shift 40.0}

# Read the cells and macros of the session's corner
if {$mode eq "netlist"} {
  set corner tt_025C_1v80
  set netlist $folder/$level.pg.v
} else {
  set corner $::env(QRD_VIEW_CORNER)
  set netlist $folder/$level.v
}
set tag "$level $mode $corner"
read_liberty $pdk/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
if {$level eq "grinnell_qrd" && $::env(QRD_VIEW_KIND) ne "model"} {
  read_liberty $pdk/sky130A/libs.ref/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib
  read_liberty $::env(QRD_ENGINE_MODEL)
}
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
if {$level eq "grinnell_qrd"} {
  read_lef $::env(QRD_SRAM_VIEWS)/$sram.lef
  read_lef $views/qrd_engine/qrd_engine.lef
}

# Print the slack of the worst path from or to every port
proc report_ports {tag} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ne "clk"} { lappend names [$bterm getName] }
  }
  foreach name [lsort $names] {
    set port [get_ports $name]
    if {[llength $port] != 1} { error "check_views: $name matches [llength $port] ports" }
    set flag [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set line "views: port $tag $name"
    foreach {check delay} {setup max hold min} {
      set ends [find_timing_paths $flag $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
      if {[llength $ends]} {
        append line [format " %s %.4f" $check [get_property [lindex $ends 0] slack]]
      } else {
        append line " $check none"
      }
    }
    puts $line
  }
}

# Time the model in a harness of the level's ports
if {$::env(QRD_VIEW_KIND) eq "model"} {
  read_liberty $::env(QRD_VIEW_MODEL)
  read_lef $folder/$level.lef
  read_verilog $::env(QRD_HARNESS)
  link_design ${level}_harness
  read_sdc $::env(QRD_HARNESS_SDC)
  puts [format "views: %s model setup %.4f" $tag [worst_slack -max]]
  puts [format "views: %s model hold %.4f" $tag [worst_slack -min]]
  report_ports "$tag model"
  puts "views: $tag model done"
  exit
}

# Link the netlist
read_verilog $netlist
link_design $level
set block [ord::get_db_block]
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni {VDD VSS}} { lappend ports [$bterm getName] }
}
set ports [lsort $ports]
puts "views: $tag linked [file tail $netlist], [llength [$block getInsts]] instances, [llength $ports] ports"

# Check the supply pins of the power-aware netlist
if {$mode eq "netlist"} {
  set wrong 0
  set supplies 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      incr supplies
      set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne $wanted} { incr wrong }
    }
  }
  if {!$supplies} { error "check_views: $netlist connects no supply pin" }
  if {$wrong} { error "check_views: $wrong of $supplies supply pins in $netlist are open or on the wrong net" }
  puts "views: $level netlist supplies $supplies pins on VDD and VSS"
  puts "views: $tag done"
  exit
}

# Compare the abstract's pins with the netlist
read_lef $folder/$level.lef
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} { error "check_views: $level.lef has no macro $level" }
set pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} { lappend pins [$mterm getName] }
}
if {[lsort $pins] ne $ports} { error "check_views: the pins of $level.lef differ from the ports of $level.v" }
puts "views: $tag lef pins [llength $pins] match"

# Annotate the extracted wires
# Dummy clock loads and spare tie outputs drive no net, so they stay
# unannotated. Any other unannotated driver means the SPEF does not match.
set spef $::env(QRD_VIEW_SPEF)
read_spef $spef
sta::with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
  error "check_views: no annotation summary after read_spef"
}
set loaded 0
foreach line [split $text "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      incr loaded
    }
    continue
  }
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "check_views: no pin or port $name in $level.v" }
  if {[$bterm getNet] ne "NULL" && [llength [[$bterm getNet] getITerms]]} { incr loaded }
}
if {$loaded} { error "check_views: [file tail $spef] leaves $loaded driven nets without parasitics" }
puts "views: $tag spef [file tail $spef] unannotated $unannotated, none with a load"

# Read the mode's constraints
read_sdc $folder/$level.$mode.sdc
set clock [get_clocks -quiet clk]
if {$clock eq ""} { error "check_views: $level.$mode.sdc defines no clock clk" }
set period [get_property $clock period]
if {abs($period - [dict get $periods $mode]) > 0.001} {
  error "check_views: $level.$mode.sdc gives clk a period of $period ns"
}
puts [format "views: %s period %.2f" $tag $period]

# Report the worst slack
puts [format "views: %s setup %.4f" $tag [worst_slack -max]]
puts [format "views: %s hold %.4f" $tag [worst_slack -min]]

# Report the clock arrival at each reference pin of the port budgets
set handle [open $folder/$level.$mode.sdc]
set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} [read $handle]]]
close $handle
if {![llength $references]} { error "check_views: $level.$mode.sdc names no reference pin" }
foreach reference $references {
  regexp {get_pins \{([^\}]+)\}\]} $reference -> name
  set vertex [lindex [[get_pins $name] vertices] 0]
  set line "views: reference $tag $name"
  foreach side {min max} {
    set worst {}
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set arrival [[$paths next] arrival]
      if {$worst eq "" || ($side eq "max" ? $arrival > $worst : $arrival < $worst)} { set worst $arrival }
    }
    $paths finish
    if {$worst eq ""} { error "check_views: no $side clock arrival at $name" }
    append line [format " %s %.4f" $side [sta::time_sta_ui $worst]]
  }
  puts $line
}

# Report every port
report_ports $tag

# Report the nominal spread between the slowest and fastest path to each output
unset_timing_derate
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] in {POWER GROUND}} continue
  set spread 0.0
  foreach edge {rise fall} {
    set arrival {}
    foreach delay {max min} {
      set ends [find_timing_paths -${edge}_to [get_ports [$bterm getName]] -path_delay $delay -group_path_count 1 \
        -endpoint_path_count 1]
      if {[llength $ends]} { lappend arrival [get_property [lindex [get_property [lindex $ends 0] points] end] arrival] }
    }
    if {[llength $arrival] == 2} { set spread [expr {max($spread, [lindex $arrival 0] - [lindex $arrival 1])}] }
  }
  puts [format "views: spread %s %s %.4f" $tag [$bterm getName] $spread]
}

# Compare the timing model's pins with the netlist
read_liberty $::env(QRD_VIEW_MODEL)
set library [file rootname [file tail $::env(QRD_VIEW_MODEL)]]
if {[get_lib_cells -quiet $library/$level] eq ""} { error "check_views: $library.lib has no cell $level" }
set pins {}
foreach pin [get_lib_pins $library/$level/*] {
  if {![$pin is_bus] && [get_name $pin] ni {VDD VSS}} { lappend pins [get_name $pin] }
}
if {[lsort $pins] ne $ports} { error "check_views: the pins of $library.lib differ from the ports of $level.v" }
puts "views: $tag liberty $library pins [llength $pins] match"
puts "views: $tag done"
