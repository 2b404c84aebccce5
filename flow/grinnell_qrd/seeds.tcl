# grinnell_qrd placement seeds

# Hold some registers at a chosen place during global placement, and mark
# them so that flow/place_hook.tcl frees them after it. QRD_SEEDS lists
# PATTERN=ANCHOR pairs and the word read-capture.
#
# The crossbar's readout register (u_xbar.readout_data) selects from banks on
# both sides of the engine band and feeds only the back-substitution unit.
# Left free, it was placed south of the band and pulled the unit's multiplier
# with it, so the multiplier's partial sums crossed the band in mid-path. The
# anchor north-east holds it in the north band, east of the north SRAM row,
# so that the band crossing gets a cycle of its own.
#
# The SRAMs launch their read data on the falling clock edge, so their
# capture registers have half a cycle. The word read-capture holds the
# registers on each SRAM's dout1 pins just outside the SRAM, beside those
# pins, and leaves the long wires to the full-cycle paths after them.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site [[$row getSite] getWidth]
set height [[$row getSite] getHeight]

proc snap {value origin step} {
  return [expr {$origin + (($value - $origin) / $step) * $step}]
}

# Lay cells in rows of eight, centred on x0, every other row from y0
proc lay {cells x0 y0 direction} {
  set block [ord::get_db_block]
  set row [lindex [$block getRows] 0]
  set site [[$row getSite] getWidth]
  set height [[$row getSite] getHeight]
  set index 0
  foreach inst $cells {
    set step [expr {(([[$inst getMaster] getWidth] / $site) + 4) * $site}]
    set x [expr {$x0 + ($index % 8 - 4) * $step}]
    set y [expr {$y0 + $direction * ($index / 8) * 2 * $height}]
    $inst setLocation $x $y
    foreach candidate [$block getRows] {
      if {[[$candidate getBBox] yMin] == $y} { $inst setOrient [$candidate getOrient] }
    }
    $inst setPlacementStatus FIRM
    odb::dbBoolProperty_create $inst qrd_seed 1
    incr index
  }
}

# Collect the groups
set groups {}
foreach entry [regexp -all -inline {\S+} $::env(QRD_SEEDS)] {
  if {$entry eq "read-capture"} {
    foreach macro [$block getInsts] {
      if {[[$macro getMaster] getName] ne "sky130_sram_2kbyte_1rw1r_32x512_8"} continue
      set cells {}
      foreach iterm [$macro getITerms] {
        if {![string match dout1* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        foreach sink [[$iterm getNet] getITerms] {
          set inst [$sink getInst]
          if {$inst ne $macro && [[$inst getMaster] isSequential] && $inst ni $cells} { lappend cells $inst }
        }
      }
      if {![llength $cells]} { error "seeds: no register on the read port of [$macro getName]" }
      lappend groups [list "registers on [$macro getName]/dout1" $cells "[$macro getName]/dout1*"]
    }
    continue
  }
  set split [string first = $entry]
  if {$split < 0} { error "seeds: $entry is neither PATTERN=ANCHOR nor read-capture" }
  set pattern [string range $entry 0 [expr {$split - 1}]]
  set cells {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [string map {\\ ""} [$inst getName]]]} { lappend cells $inst }
  }
  if {![llength $cells]} { error "seeds: no cell matches $pattern" }
  lappend groups [list $pattern $cells [string range $entry [expr {$split + 1}] end]]
}

# Place each group at its anchor
foreach group $groups {
  lassign $group pattern cells anchor
  set cells [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $cells]
  if {$anchor eq "north-east"} {
    set band 0
    set east 0
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      if {[[$inst getMaster] getName] eq "qrd_engine"} {
        set band [expr {max($band, [$box yMax])}]
      } elseif {[$box yMin] > ([$core yMin] + [$core yMax]) / 2} {
        set east [expr {max($east, [$box xMax])}]
      }
    }
    if {!$band || !$east} { error "seeds: no engine band or north SRAM row found" }
    set x0 [snap [expr {$east + 100 * $site}] [$core xMin] $site]
    set y0 [snap [expr {$band + 20 * $height}] [$core yMin] $height]
    set direction 1
  } else {
    set slash [string first / $anchor]
    set macro [$block findInst [string range $anchor 0 [expr {$slash - 1}]]]
    if {$macro eq "NULL"} { error "seeds: no instance in $anchor" }
    set xs {}
    set ys {}
    foreach iterm [$macro getITerms] {
      if {![string match [string range $anchor [expr {$slash + 1}] end] [[$iterm getMTerm] getName]]} continue
      set box [$iterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {![llength $xs]} { error "seeds: no pin matches $anchor" }
    set x [expr {round(([tcl::mathop::+ {*}$xs]) / double([llength $xs]))}]
    set y [expr {round(([tcl::mathop::+ {*}$ys]) / double([llength $ys]))}]

    # Go out of the macro's edge nearest to the pins
    set box [$macro getBBox]
    if {$y - [$box yMin] < [$box yMax] - $y} {
      set y0 [snap [expr {[$box yMin] - 6 * $height}] [$core yMin] $height]
      set direction -1
    } else {
      set y0 [snap [expr {[$box yMax] + 5 * $height}] [$core yMin] $height]
      set direction 1
    }
    set x0 [snap $x [$core xMin] $site]
  }
  lay $cells $x0 $y0 $direction
  puts [format "seeds: %d cells of %s held at %.1f %.1f during global placement" \
    [llength $cells] $pattern [expr {$x0 / double($micron)}] [expr {$y0 / double($micron)}]]
}
