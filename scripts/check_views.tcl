# Hand-off view check

set level $::env(QRD_LEVEL)
set mode $::env(QRD_VIEW_MODE)
set views $::env(QRD_VIEWS)
set folder $views/$level
set pdk $::env(PDK_ROOT)
set platform $::env(FLOW_HOME)/platforms/sky130hd
set sram sky130_sram_2kbyte_1rw1r_32x512_8
set periods {func 12.12 shift 40.0}

# Pick the corners and their view names
if {$mode eq "netlist"} {
  set corners {tt_025C_1v80 typ}
  set netlist $folder/$level.pg.v
} else {
  set corners {ss_100C_1v60 slow tt_025C_1v80 typ ff_n40C_1v95 fast}
  set netlist $folder/$level.v
}

# Read the cells and macros of every corner
define_corners {*}[dict keys $corners]
dict for {corner view} $corners {
  read_liberty -corner $corner $pdk/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
  if {$level eq "grinnell_qrd"} {
    read_liberty -corner $corner $pdk/sky130A/libs.ref/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib
    read_liberty -corner $corner $views/qrd_engine/qrd_engine_$view.lib
  }
}
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
if {$level eq "grinnell_qrd"} {
  read_lef $::env(QRD_SRAM_VIEWS)/$sram.lef
  read_lef $views/qrd_engine/qrd_engine.lef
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
puts "views: $level $mode linked [file tail $netlist], [llength [$block getInsts]] instances, [llength $ports] ports"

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
  puts "views: $level $mode done"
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
puts "views: $level $mode lef pins [llength $pins] match"

# Annotate the extracted wires
# Dummy clock loads and spare tie outputs drive no net, so they stay
# unannotated. Any other unannotated driver means the SPEF does not match.
read_spef $folder/$level.spef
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
if {$loaded} { error "check_views: $level.spef leaves $loaded driven nets without parasitics" }
puts "views: $level $mode spef unannotated $unannotated, none with a load"

# Read the mode's constraints
read_sdc $folder/$level.$mode.sdc
set clock [get_clocks -quiet clk]
if {$clock eq ""} { error "check_views: $level.$mode.sdc defines no clock clk" }
set period [get_property $clock period]
if {abs($period - [dict get $periods $mode]) > 0.001} {
  error "check_views: $level.$mode.sdc gives clk a period of $period ns"
}
puts [format "views: %s %s period %.2f" $level $mode $period]

# Report the worst slack at every corner
dict for {corner view} $corners {
  puts [format "views: %s %s %s setup %.3f" $level $mode $corner [worst_slack -max -scene $corner]]
  puts [format "views: %s %s %s hold %.3f" $level $mode $corner [worst_slack -min -scene $corner]]
}

# Compare the timing models' pins with the netlist
dict for {corner view} $corners {
  set library ${level}_$view
  read_liberty -corner $corner $folder/$library.lib
  if {[get_lib_cells -quiet $library/$level] eq ""} { error "check_views: $library.lib has no cell $level" }
  set pins {}
  foreach pin [get_lib_pins $library/$level/*] {
    if {![$pin is_bus] && [get_name $pin] ni {VDD VSS}} { lappend pins [get_name $pin] }
  }
  if {[lsort $pins] ne $ports} { error "check_views: the pins of $library.lib differ from the ports of $level.v" }
  puts "views: $level $mode liberty $library pins [llength $pins] match"
}
puts "views: $level $mode done"
