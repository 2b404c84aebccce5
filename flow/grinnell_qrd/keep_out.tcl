# Keep logic out of the soft blockages after detailed placement

# Global placement keeps logic out of the soft blockages, but the legalizer
# does not read them, and on the top it put 4 logic cells into two of them
# (runs/top_check_1.rst). Each logic cell in a soft blockage is legalized
# again from the centre of its nets' other pins, with every other cell
# locked and each soft blockage standing as a hard one; both are then as
# before. The kinds of cell that a soft blockage
# takes are those of the floorplan check (flow/cell_kinds.tcl).
source $::env(QRD_ROOT)/flow/cell_kinds.tcl
set block [ord::get_db_block]
set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { lappend soft $blockage }
}
proc keep_out_intruders {soft} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced] || [soft_keep_out_allows $master]} continue
    foreach blockage $soft {
      if {[cell_inside $inst [$blockage getBBox]]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}
set intruders [keep_out_intruders $soft]
puts "keep_out: [llength $intruders] logic cells in soft blockages"
if {[llength $intruders]} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [lsearch -exact $intruders $inst] >= 0} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  # Start each from the centre of the other pins of its nets, so that the
  # legalizer takes it towards its wires, not along its row
  foreach inst $intruders {
    set n 0
    set sx 0
    set sy 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} continue
        lassign [$other getAvgXY] found x y
        if {!$found} continue
        incr n
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
    }
    if {$n} { $inst setLocation [expr {$sx / $n}] [expr {$sy / $n}] }
  }
  set hard {}
  foreach blockage $soft {
    set box [$blockage getBBox]
    lappend hard [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  detailed_placement -max_displacement {2000 400}
  foreach blockage $hard { odb::dbBlockage_destroy $blockage }
  foreach inst $locked { $inst setPlacementStatus PLACED }
  foreach inst $intruders {
    puts "keep_out: [$inst getName] ([[$inst getMaster] getName]) moved to [$inst getLocation]"
  }
  set left [keep_out_intruders $soft]
  if {[llength $left]} { error "keep_out: [llength $left] logic cells still in soft blockages" }
}
