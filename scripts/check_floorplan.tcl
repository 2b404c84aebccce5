# Floorplan and scan check

set failures 0
set checked {}

proc fail {section message} {
  upvar #0 failures failures
  puts "check_floorplan: FAIL $section: $message"
  incr failures
}

proc pass {section message} {
  upvar #0 checked checked
  puts "check_floorplan: ok   $section: $message"
  lappend checked $section
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "check_floorplan: the flow does not set $name" }
  return $::env($name)
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

source $::env(QRD_ROOT)/flow/cell_kinds.tcl

# Follow a net through buffers to the pins and ports it reaches.
proc reach {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[is_buffer [$inst getMaster]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
        }
      } else {
        lappend found [list pin $inst [[$iterm getMTerm] getName]]
      }
    }
  }
  return $found
}

set level [setting QRD_LEVEL]
set database [setting QRD_CHECK_DB]
if {![file exists $database]} { error "check_floorplan: missing $database" }
puts "check_floorplan: $level, $database"
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]

# Collect the instances, which the flow's settings are compared with below
set macros {}
set cells {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } else {
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
  }
}
if {![llength $cells]} { error "check_floorplan: no standard cells in $database" }

# Check utilization of the free core area
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set free [expr {$core_area - $macro_area}]
set utilization [expr {$cell_area / $free}]
if {[info exists ::env(QRD_UTILIZATION)]} {
  set target [setting QRD_UTILIZATION]
  if {$utilization < $target - 0.03 || $utilization > $target + 0.08} {
    fail utilization [format "%.1f%% of the free core, planned %.0f%%" [expr {100 * $utilization}] [expr {100 * $target}]]
  } else {
    pass utilization [format "%.1f%% of the free core, planned %.0f%%" [expr {100 * $utilization}] [expr {100 * $target}]]
  }
} else {
  set limit [setting PLACE_DENSITY]
  if {$utilization > $limit} {
    fail utilization [format "%.1f%% of the free core is above the placement density %.2f" [expr {100 * $utilization}] $limit]
  } else {
    pass utilization [format "%.1f%% of the free core, placement density %.2f" [expr {100 * $utilization}] $limit]
  }
}

# Check the engine's width against the band that the top leaves it
if {[info exists ::env(QRD_ENGINE_WIDTH)]} {
  set width [um [$die dx]]
  set planned [setting QRD_ENGINE_WIDTH]
  if {abs($width - $planned) > 0.005} {
    fail outline [format "die %.2f um wide, planned %.2f um" $width $planned]
  } else {
    pass outline [format "die %.2f x %.2f um, planned width %.2f um" $width [um [$die dy]] $planned]
  }
}

# Check keep-outs: the blockages of the level's plan, each in its place and of
# its kind, no other, no cell in a hard blockage, only buffers in a soft one,
# none on a macro. A level with a plan file (flow/LEVEL/blockages.tcl, which
# its macro stage makes the blockages from) is held to it; any other level
# plans none.
set plan_file [file join [setting QRD_ROOT] flow $level blockages.tcl]
set planned {}
if {[file exists $plan_file]} {
  source $plan_file
  set planned [qrd_blockage_plan]
  if {![llength $planned]} { fail keep-outs "$plan_file plans no blockages" }
}
set unmatched $planned
set extra 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set kind [expr {[$blockage isSoft] ? "soft" : "hard"}]
  set found -1
  set index 0
  foreach entry $unmatched {
    if {[lrange $entry 1 end] eq [list $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      set found $index
      break
    }
    incr index
  }
  if {$found >= 0} {
    set unmatched [lreplace $unmatched $found $found]
  } elseif {[incr extra] <= 5} {
    fail keep-outs [format "unplanned %s blockage at %.2f %.2f %.2f %.2f um" $kind [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
foreach entry [lrange $unmatched 0 4] {
  lassign $entry name kind x1 y1 x2 y2
  fail keep-outs [format "planned %s blockage '%s' at %.2f %.2f %.2f %.2f um is missing" $kind $name [um $x1] [um $y1] [um $x2] [um $y2]]
}
set hard [llength [lsearch -all -index 1 $planned hard]]
set soft [llength [lsearch -all -index 1 $planned soft]]
set intruders 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set kind [expr {[$blockage isSoft] ? "soft" : "hard"}]
  set where [format "an unplanned %s blockage" $kind]
  foreach entry $planned {
    if {[lrange $entry 1 end] eq [list $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} { set where "[lindex $entry 0] ($kind)" }
  }
  foreach inst $cells {
    if {![cell_inside $inst $box]} continue
    set master [$inst getMaster]
    if {[$blockage isSoft] && [soft_keep_out_allows $master]} continue
    if {[incr intruders] <= 5} { fail keep-outs "[$inst getName] ([$master getName]) lies in $where" }
  }
}
foreach macro $macros {
  set box [$macro getBBox]
  foreach inst $cells {
    set place [$inst getBBox]
    set x [expr {([$place xMin] + [$place xMax]) / 2}]
    set y [expr {([$place yMin] + [$place yMax]) / 2}]
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      if {[incr intruders] <= 5} { fail keep-outs "[$inst getName] ([[$inst getMaster] getName]) lies on [$macro getName]" }
    }
  }
}
if {!$extra && ![llength $unmatched] && !$intruders} {
  pass keep-outs "$hard hard and $soft soft blockages as planned, [llength $macros] macros, no cell inside"
} elseif {$intruders > 5} {
  fail keep-outs "$intruders cells in blockages or on macros in all"
}
if {$extra || [llength $unmatched]} {
  fail keep-outs "[expr {[llength [$block getBlockages]]}] blockages, [llength $planned] planned: $extra unplanned, [llength $unmatched] missing"
}

# Check pin edges
set misplaced 0
set pins 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set side ""
  foreach rule [setting QRD_PIN_SIDES] {
    lassign [split $rule :] edge pattern
    if {[string match $pattern $name]} {
      set side $edge
      break
    }
  }
  set box [$bterm getBBox]
  set actual ""
  if {[$box xMin] == [$die xMin]} { set actual left }
  if {[$box xMax] == [$die xMax]} { set actual right }
  if {[$box yMin] == [$die yMin]} { set actual bottom }
  if {[$box yMax] == [$die yMax]} { set actual top }
  incr pins
  if {$side eq "" || $actual ne $side} {
    if {[incr misplaced] <= 10} { fail pins "$name is on the '$actual' edge, planned '$side'" }
  }
}
if {!$pins} {
  fail pins "no placed signal pins"
} elseif {!$misplaced} {
  pass pins "$pins signal pins on their planned edges"
}

# A number of the top's plan, as flow/grinnell_qrd/outline.py states it
proc plan_value {name} {
  set path [file join [setting QRD_ROOT] flow grinnell_qrd outline.py]
  set handle [open $path]
  set text [read $handle]
  close $handle
  if {![regexp -line "^$name = (\\d+(\\.\\d+)?)\\s*$" $text -> value]} { error "check_floorplan: no $name in $path" }
  return $value
}

# Check macros: fixed, inside the core, orientation, read port grid, gaps.
# The grid and the SRAM gap are the plan's; the channels between engines are
# held to the limit of 40 um on plain channels between partitions.
if {[llength $macros]} {
  set pitch [plan_value PORT_PITCH]
  set port_offset [plan_value PORT_OFFSET]
  set sram_gap [plan_value SRAM_GAP]
  set channel_limit 40.0
  set wrong 0
  foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    set orient ""
    foreach rule [setting QRD_MACRO_ORIENT] {
      lassign [split $rule :] pattern want
      if {[string match $pattern $name] || [string match "$pattern\[./\]*" $name]} {
        set orient $want
        break
      }
    }
    if {$orient eq ""} { fail macros "no orientation planned for $name"; incr wrong; continue }
    if {[$macro getOrient] ne $orient} { fail macros "$name is [$macro getOrient], planned $orient"; incr wrong }
    if {![$macro isFixed]} { fail macros "$name is not fixed"; incr wrong }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
      fail macros "$name leaves the core"; incr wrong
    }
    if {[[$macro getMaster] getName] eq "sky130_sram_2kbyte_1rw1r_32x512_8"} {
      set edge [expr {$orient eq "MX" ? [$box yMin] : [$box yMax]}]
      set offset [expr {fmod([um $edge], $pitch)}]
      if {abs($offset - $port_offset) > 0.05} { fail macros [format "%s read port edge is %.2f um above the %.2f um grid, planned %.2f" $name $offset $pitch $port_offset]; incr wrong }
      set edge_rows [expr {min([um [expr {[$box yMin] - [$core yMin]}]], [um [expr {[$core yMax] - [$box yMax]}]])}]
      if {$edge_rows >= 2.72 && $edge_rows < 14.0} {
        fail macros [format "%s leaves %.2f um of rows to the core edge, too little for taps" $name $edge_rows]; incr wrong
      }
    }
  }

  # Check gaps between neighbours in a row
  set boxes {}
  foreach macro $macros {
    set box [$macro getBBox]
    lappend boxes [list [$macro getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$macro getMaster] getName]]
  }
  set boxes [lsort -integer -index 1 $boxes]
  foreach one $boxes {
    foreach two $boxes {
      lassign $one a ax1 ay1 ax2 ay2 am
      lassign $two b bx1 by1 bx2 by2 bm
      if {$bx1 <= $ax1 || $ay2 <= $by1 || $by2 <= $ay1} continue
      set gap [um [expr {$bx1 - $ax2}]]
      set nearer 0
      foreach three $boxes {
        lassign $three c cx1 cy1 cx2 cy2
        if {$cx1 > $ax1 && $cx1 < $bx1 && $cy2 > $ay1 && $cy1 < $ay2} { set nearer 1 }
      }
      if {$nearer} continue
      if {$gap < 0} { fail macros "$a overlaps $b"; incr wrong; continue }
      if {$am eq "qrd_engine" && $bm eq "qrd_engine" && $gap > $channel_limit + 0.01} { fail macros [format "%.2f um between %s and %s, at most %.0f" $gap $a $b $channel_limit]; incr wrong }
      if {$am ne "qrd_engine" && $bm ne "qrd_engine" && abs($gap - $sram_gap) > 0.5} { fail macros [format "%.2f um between %s and %s, planned %.1f" $gap $a $b $sram_gap]; incr wrong }
    }
  }
  if {!$wrong} { pass macros "[llength $macros] macros placed and oriented as planned" }
} else {
  if {[info exists ::env(QRD_MACRO_ORIENT)]} {
    fail macros "the flow plans macros, the database has none"
  } else {
    pass macros "none planned, none present"
  }
}

# Trace the scan chains
set chains [setting QRD_SCAN_CHAINS]
set flops {}
foreach inst $cells {
  if {[string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} { dict set flops [$inst getName] 0 }
}
set broken 0
set lengths {}
set chain_ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> number]} { lappend chain_ports $number }
}
foreach number [lsort -integer $chain_ports] {
  set net [[$block findBTerm "scan_in\[$number\]"] getNet]
  if {$net eq "NULL"} { fail chains "scan_in\[$number\] drives nothing"; incr broken; continue }
  set length 0
  set last ""
  while 1 {
    set steps [reach $net]
    set next {}
    foreach step $steps {
      if {[lindex $step 0] eq "port" && [lindex $step 1] eq "scan_out\[$number\]"} { lappend next $step }
      if {[lindex $step 0] eq "pin" && [lindex $step 2] in [list SCD "scan_in\[[expr {$number % 4}]\]"]} { lappend next $step }
    }
    if {[llength $next] != 1} {
      fail chains "chain $number forks or stops after $length flops at [expr {$last eq {} ? {scan_in} : $last}]"
      incr broken
      break
    }
    set step [lindex $next 0]
    if {[lindex $step 0] eq "port"} break
    set inst [lindex $step 1]
    if {[[$inst getMaster] isBlock]} {
      # A chain through a hardened block continues at its scan_out pin
      if {$number in $chains} { fail chains "chain $number enters [$inst getName]"; incr broken; break }
      set net [[$inst findITerm "scan_out\[[expr {$number % 4}]\]"] getNet]
      set last [$inst getName]
      continue
    }
    set name [$inst getName]
    if {![dict exists $flops $name]} { fail chains "chain $number reaches SCD of $name, no scan flop"; incr broken; break }
    if {[dict get $flops $name]} { fail chains "$name is in two chains"; incr broken; break }
    dict set flops $name 1
    incr length
    set last $name
    set net [[$inst findITerm Q] getNet]
  }
  if {$number in $chains} {
    lappend lengths $length
    if {[string match {*u_reset_sync[./]*} $last]} { fail chains "chain $number ends on $last"; incr broken }
  }
}
set loose [llength [lsearch -all [dict values $flops] 0]]
if {$loose} { fail chains "$loose scan flops are in no chain"; incr broken }
if {[llength $lengths] != [llength $chains]} {
  fail chains "[llength $lengths] own chains traced, [llength $chains] planned"
} elseif {!$broken} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  if {$spread > 1} {
    fail chains "chain lengths $lengths differ by $spread"
  } else {
    pass chains "[llength $chain_ports] chains whole, own chains [join $chains ,] of $lengths flops"
  }
}

# Check that the flow's top layer is the limits' and no pin or grid shape lies above it
set top_layer [setting MAX_ROUTING_LAYER]
set limits [file join [setting QRD_ROOT] signoff $level.limits.toml]
set handle [open $limits]
set text [read $handle]
close $handle
if {![regexp -line {^top_layer\s*=\s*"(\w+)"} $text -> limit_layer]} {
  fail layers "no routing top_layer in $limits"
} elseif {$limit_layer ne $top_layer} {
  fail layers "the flow routes up to $top_layer, the limits allow $limit_layer"
} else {
  set highest [[$tech findLayer $top_layer] getRoutingLevel]
  set above 0
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $highest} { incr above }
      }
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} { set via [$box getBlockVia] }
          set layer [$via getTopLayer]
        } else {
          set layer [$box getTechLayer]
        }
        if {[$layer getRoutingLevel] > $highest} { incr above }
      }
    }
  }
  set supply_pins 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach bterm [$net getBTerms] { incr supply_pins [llength [$bterm getBPins]] }
  }
  if {$above} {
    fail layers "$above pin or grid shapes above $top_layer"
  } elseif {$level eq "qrd_engine" && !$supply_pins} {
    fail layers "the partition brings out no supply pins"
  } else {
    pass layers "nothing above $top_layer, $supply_pins supply pins"
  }
}

# Fail any section that judged nothing
foreach section {utilization keep-outs pins macros chains layers} {
  if {$section ni $checked && !$failures} { fail $section "not judged" }
}
if {$failures} {
  puts "check_floorplan: FAIL, $failures problems"
  exit 1
}
puts "check_floorplan: PASS"
