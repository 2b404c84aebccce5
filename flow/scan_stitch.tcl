# Scan chain stitching by placement

# Order the scan flops of each chain by location, so that the chains add
# little wire. QRD_SCAN_CHAINS names the chain numbers of this level and
# QRD_SCAN_SHAPE how they run: "north" chains start and end on the north
# edge, one vertical strip each, and "west-east" chains cross the die, one
# horizontal strip each.

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order points in bands of the given width along one axis, serpentine across.
proc scan_bands {flops axis width descending} {
  set other [expr {1 - $axis}]
  set bands {}
  foreach flop $flops {
    set band [expr {[lindex $flop 1 $axis] / $width}]
    dict lappend bands $band $flop
  }
  set order {}
  set forward 1
  set keys [lsort -integer [dict keys $bands]]
  if {$descending} { set keys [lreverse $keys] }
  foreach key $keys {
    set row [lsort -integer -index [list 1 $other] [dict get $bands $key]]
    if {!$forward} { set row [lreverse $row] }
    lappend order {*}$row
    set forward [expr {!$forward}]
  }
  return $order
}

# Split a sorted list into n runs of nearly equal length.
proc scan_split {items count} {
  set total [llength $items]
  set runs {}
  for {set k 0} {$k < $count} {incr k} {
    set first [expr {$k * $total / $count}]
    set last [expr {($k + 1) * $total / $count - 1}]
    lappend runs [lrange $items $first $last]
  }
  return $runs
}

# Take a dangling net and the tie or buffer cells that only drove it away.
proc scan_prune {net} {
  set block [ord::get_db_block]
  if {[llength [$net getBTerms]]} return
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    lappend drivers $iterm
  }
  foreach iterm $drivers {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match *conb_1 $master]} {
      $iterm disconnect
      set used 0
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set used 1 }
      }
      if {!$used} { odb::dbInst_destroy $inst }
    } elseif {[regexp {__(buf|clkbuf)_\d+$} $master]} {
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      if {$input ne "NULL"} { scan_prune $input }
    }
  }
  if {![llength [$net getITerms]]} { odb::dbNet_destroy $net }
}

proc scan_port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "scan_stitch: no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc scan_stitch {} {
  set block [ord::get_db_block]
  set chains $::env(QRD_SCAN_CHAINS)
  set shape $::env(QRD_SCAN_SHAPE)
  if {$shape ni {north west-east}} { error "scan_stitch: unknown shape $shape" }

  # Collect the scan flops with their places
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm SCD] getNet] ne "NULL"} { error "scan_stitch: [$inst getName] is stitched already" }
    lappend flops [list $inst [scan_center $inst]]
  }
  if {[llength $flops] < [llength $chains]} { error "scan_stitch: only [llength $flops] scan flops" }
  set band [expr {20 * [$block getDbUnitsPerMicron]}]

  # Order each chain
  if {$shape eq "north"} {
    set strips [scan_split [lsort -integer -index {1 0} $flops] [llength $chains]]
  } else {
    set strips [scan_split [lsort -integer -index {1 1} $flops] [llength $chains]]
  }
  set orders {}
  foreach strip $strips {
    if {$shape eq "north"} {
      lassign [scan_split [lsort -integer -index {1 0} $strip] 2] down up
      lappend orders [concat [scan_bands $down 1 $band 1] [scan_bands $up 1 $band 0]]
    } else {
      lappend orders [scan_bands $strip 0 $band 0]
    }
  }

  # Connect scan_in, flop to flop, and scan_out
  foreach chain $chains order $orders {
    set previous [scan_port_net "scan_in\[$chain\]"]
    foreach flop $order {
      set inst [lindex $flop 0]
      [$inst findITerm SCD] connect $previous
      set q [$inst findITerm Q]
      set previous [$q getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_q_[incr ::scan_nets]"]
        $q connect $previous
      }
    }
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    if {$bterm eq "NULL"} { error "scan_stitch: no port scan_out\[$chain\]" }
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $previous
    if {$old ne "NULL"} { scan_prune $old }

    # Report the chain's length and wire
    set length 0
    set last {}
    foreach flop $order {
      set here [lindex $flop 1]
      if {[llength $last]} {
        set length [expr {$length + abs([lindex $here 0] - [lindex $last 0]) + abs([lindex $here 1] - [lindex $last 1])}]
      }
      set last $here
    }
    puts [format "scan_stitch: chain %d has %d flops, %.0f um between them" $chain [llength $order] \
      [expr {double($length) / [$block getDbUnitsPerMicron]}]]
  }
}

set ::scan_nets 0
scan_stitch
