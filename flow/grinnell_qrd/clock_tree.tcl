# grinnell_qrd clock tree

source $::env(QRD_ROOT)/flow/place_hook.tcl

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_x1 [expr {[$core xMin] / $micron}]
set core_x2 [expr {[$core xMax] / $micron}]
set ::clock_hop 750.0
set ::clock_trunk_cell sky130_fd_sc_hd__clkbuf_16
set ::clock_coarse_cell sky130_fd_sc_hd__clkdlybuf4s25_2
set ::clock_fine_cell sky130_fd_sc_hd__clkbuf_2

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc center_of {box} {
  set micron [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  return [list [expr {([$box xMin] + [$box xMax]) / 2 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2 / $micron}]]
}

# Place a clock buffer centred on x y, fed by input, and return its output net
proc clock_buffer {name x y input {cell ""}} {
  set block [ord::get_db_block]
  if {$cell eq ""} { set cell $::clock_trunk_cell }
  set master [[ord::get_db] findMaster $cell]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {[dbu $x] - [$master getWidth] / 2}] [expr {[dbu $y] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $output
}

# Run a clock from one point to another, first along x and then along y, with
# a buffer at the end and repeaters at most one hop apart. With lead set, the
# first buffer sits at the start, so that the run does not load its driver.
proc clock_run {name input from to {lead 0}} {
  lassign $from x1 y1
  lassign $to x2 y2
  set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
  set count [expr {max(1, int(ceil($length / $::clock_hop - 1e-6)))}]
  set points {}
  if {$lead} { lappend points 0.0 }
  for {set step 1} {$step <= $count} {incr step} { lappend points [expr {$length * $step / $count}] }
  set net $input
  set index 0
  foreach along $points {
    set dx [expr {min($along, abs($x2 - $x1))}]
    set x [expr {$x1 + ($x2 >= $x1 ? $dx : -$dx)}]
    set dy [expr {$along - $dx}]
    set y [expr {$y1 + ($y2 >= $y1 ? $dy : -$dy)}]
    set net [clock_buffer ${name}_$index $x $y $net]
    incr index
  }
  return $net
}

# Return a legal spot a few microns outside a macro, beside one of its pins:
# the nearest one that lies in the core and outside every macro and hard
# blockage
proc beside {iterm} {
  set block [ord::get_db_block]
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  lassign [center_of [$iterm getBBox]] x y
  set box [[$iterm getInst] getBBox]
  set gap 6.0
  set candidates [list \
    [list [expr {[$box xMin] / $micron - $gap}] $y] [list [expr {[$box xMax] / $micron + $gap}] $y] \
    [list $x [expr {[$box yMin] / $micron - $gap}]] [list $x [expr {[$box yMax] / $micron + $gap}]]]
  set obstacles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend obstacles [$inst getBBox] }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} { lappend obstacles [$blockage getBBox] }
  }
  set core [$block getCoreArea]
  set best ""
  foreach candidate $candidates {
    lassign $candidate cx cy
    set px [dbu $cx]
    set py [dbu $cy]
    if {$px < [$core xMin] || $px > [$core xMax] || $py < [$core yMin] || $py > [$core yMax]} continue
    set free 1
    foreach obstacle $obstacles {
      if {$px > [$obstacle xMin] && $px < [$obstacle xMax] && $py > [$obstacle yMin] && $py < [$obstacle yMax]} {
        set free 0
        break
      }
    }
    if {!$free} continue
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $cx $cy] }
  }
  if {$best eq ""} { error "clock_tree: no room beside [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  return [lrange $best 1 2]
}

# Return the trunk node nearest to a point, from a list of {net x y}
proc nearest {nodes x y} {
  set best ""
  foreach node $nodes {
    lassign $node net nx ny
    set distance [expr {abs($nx - $x) + abs($ny - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $node] }
  }
  return [lindex $best 1]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  error "clock_tree: [$net getName] has no driver"
}

# Find the clock, the macros and the spines
set port [$block findBTerm clk]
set clock_net [$port getNet]
set srams {}
set engines {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "sky130_sram_2kbyte_1rw1r_32x512_8"} { lappend srams $inst }
  if {$master eq "qrd_engine" && [string match u_engine* [$inst getName]]} { lappend engines $inst }
}
if {[llength $srams] != 6 || [llength $engines] != 4} {
  error "clock_tree: found [llength $srams] SRAMs and [llength $engines] engines"
}
set middle [expr {([$core yMin] + [$core yMax]) / 2 / $micron}]
set band_low 1e9
set band_high 0
foreach engine $engines {
  set band_low [expr {min($band_low, [[$engine getBBox] yMin] / $micron)}]
  set band_high [expr {max($band_high, [[$engine getBBox] yMax] / $micron)}]
}
set south_low 0
set north_high 1e9
foreach sram $srams {
  set box [$sram getBBox]
  if {[$box yMax] / $micron < $middle} {
    set south_low [expr {max($south_low, [$box yMax] / $micron)}]
  } else {
    set north_high [expr {min($north_high, [$box yMin] / $micron)}]
  }
}
set spines [dict create north [expr {($band_high + $north_high) / 2}] south [expr {($south_low + $band_low) / 2}]]
puts [format "clock_tree: spine centre lines at y %.1f (north) and %.1f (south), engine band %.1f to %.1f" \
  [dict get $spines north] [dict get $spines south] $band_low $band_high]

# Sort the sinks of the clock
set sram_pins {}
set engine_pins {}
set gate_pins {}
set register_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {$inst in $srams} {
    lappend sram_pins $iterm
  } elseif {$inst in $engines} {
    lappend engine_pins $iterm
  } elseif {[string match *dlclkp* $master]} {
    lappend gate_pins $iterm
  } else {
    lappend register_pins $iterm
  }
}
puts "clock_tree: [llength $register_pins] registers, [llength $gate_pins] clock gates,\
  [llength $sram_pins] SRAM pins and [llength $engine_pins] engine pins on $clock_net"
foreach iterm [$clock_net getITerms] { $iterm disconnect }

# Place the root buffer beside the clock pin
lassign [center_of [$port getBBox]] pin_x pin_y
set root_x [expr {min(max($pin_x, $core_x1 + 6.0), $core_x2 - 6.0)}]
set root_y [expr {min(max($pin_y, [$core yMin] / $micron + 6.0), [$core yMax] / $micron - 6.0)}]
set root_net [clock_buffer clk_root $root_x $root_y $clock_net]
puts [format "clock_tree: root buffer at %.1f %.1f" $root_x $root_y]

# Branch the engines off the root, by the shortest balanced path. Their
# internal tree makes them the latest sinks, so the rest of the tree is
# delayed to match them (see the alignment below).
set engine_spots {}
foreach iterm $engine_pins { lappend engine_spots [beside $iterm] }
set line_y [expr {[tcl::mathop::+ {*}[lmap spot $engine_spots { lindex $spot 1 }]] / [llength $engine_spots]}]
set hub_x [expr {[tcl::mathop::+ {*}[lmap spot $engine_spots { lindex $spot 0 }]] / [llength $engine_spots]}]
set hub_net [clock_run clk_engine_line $root_net [list $root_x $root_y] [list $hub_x $line_y] 1]
set order [lsort -real -index 1 [lmap iterm $engine_pins spot $engine_spots { list $iterm {*}$spot }]]
set engine_buffers {}
foreach pair [list [lrange $order 0 1] [lrange $order 2 3]] side {west east} {
  set pair_x [expr {([lindex $pair 0 1] + [lindex $pair 1 1]) / 2}]
  set pair_net [clock_run clk_engine_$side $hub_net [list $hub_x $line_y] [list $pair_x $line_y] 1]
  foreach entry $pair {
    lassign $entry iterm x y
    set name clk_[[$iterm getInst] getName]
    set net [clock_run $name $pair_net [list $pair_x $line_y] [list $x $y]]
    $iterm connect $net
    lappend engine_buffers [list $iterm [$block findInst ${name}_0]]
  }
}

# Run the trunk from the root to the west end of the spines. A buffer at the
# root keeps the run off the root's net, and the delay that aligns the tree
# with the engines goes in front of it.
set trunk_net [clock_buffer clk_trunk $root_x $root_y $root_net]
set trunk_start [$block findInst clk_trunk]
set split_x $root_x
set split_y [expr {([dict get $spines north] + [dict get $spines south]) / 2}]
set split_net [clock_run clk_split $trunk_net [list $root_x $root_y] [list $split_x $split_y]]

# Split each spine in halves, quarters and eighths, at equal wire lengths
# from its west end. The eighths' buffers drive the taps.
set levels {}
set taps {}
dict for {spine spine_y} $spines {
  set feed [clock_run clk_${spine}_feed $split_net [list $split_x $split_y] [list $split_x $spine_y] 1]
  set centre [expr {($core_x1 + $core_x2) / 2}]
  set hub [clock_run clk_${spine}_hub $feed [list $split_x $spine_y] [list $centre $spine_y]]
  dict lappend levels hub [list $hub $centre $spine_y]
  set nodes [list [list $hub $centre [expr {($core_x2 - $core_x1) / 2}]]]
  foreach level {half quarter eighth} {
    set next {}
    foreach node $nodes {
      lassign $node net x width
      foreach side {-1 1} {
        set child_x [expr {$x + $side * $width / 2}]
        set name clk_${spine}_${level}_[llength $next]
        set child [clock_run $name $net [list $x $spine_y] [list $child_x $spine_y] [expr {$width > $::clock_hop}]]
        lappend next [list $child $child_x [expr {$width / 2}]]
        dict lappend levels $level [list $child $child_x $spine_y]
      }
    }
    set nodes $next
  }
  foreach node $nodes {
    lassign $node net x width
    lappend taps [list $net $x $spine_y]
  }
}
puts "clock_tree: [llength $taps] taps, [llength [dict get $levels half]] halves,\
  [llength [dict get $levels quarter]] quarters"

# Move every register to the nearest tap
set groups {}
foreach iterm $register_pins {
  lassign [center_of [[$iterm getInst] getBBox]] x y
  set net [lindex [nearest $taps $x $y] 0]
  $iterm connect $net
  dict lappend groups [$net getName] [[$iterm getInst] getName]
}
set branches {}
foreach tap $taps {
  set net [lindex $tap 0]
  if {![dict exists $groups [$net getName]]} continue
  lappend branches [list tap [driver_of $net] [$net getName]]
  puts "clock_tree: [$net getName] drives [llength [dict get $groups [$net getName]]] registers"
}

# Clone a clock gate for its registers in the other spine. The tree builder
# roots a gated tree at the middle of its registers' bounding box and moves
# the gate there, so one register 1.2 mm away put the gate and its root over
# an engine.
set reach 1000.0
foreach iterm $gate_pins {
  set gate [$iterm getInst]
  set sinks {}
  foreach sink [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$sink isInputSignal]} { lappend sinks [list $sink {*}[center_of [[$sink getInst] getBBox]]] }
  }
  set middle_x [lindex [lsort -real [lmap sink $sinks { lindex $sink 1 }]] [expr {[llength $sinks] / 2}]]
  set middle_y [lindex [lsort -real [lmap sink $sinks { lindex $sink 2 }]] [expr {[llength $sinks] / 2}]]
  set far [lmap sink $sinks {
    if {abs([lindex $sink 1] - $middle_x) + abs([lindex $sink 2] - $middle_y) <= $reach} continue
    lindex $sink 0
  }]
  if {![llength $far]} continue
  set clone [odb::dbInst_create $block [$gate getMaster] [$gate getName]_far]
  $clone setLocation [[$gate getBBox] xMin] [[$gate getBBox] yMin]
  $clone setPlacementStatus PLACED
  foreach pin [$gate getITerms] {
    if {![$pin isInputSignal] || [[$pin getMTerm] getName] eq "CLK" || [$pin getNet] eq "NULL"} continue
    [$clone findITerm [[$pin getMTerm] getName]] connect [$pin getNet]
  }
  set output [odb::dbNet_create $block [[[$gate findITerm GCLK] getNet] getName]_far]
  $output setSigType CLOCK
  [$clone findITerm GCLK] connect $output
  foreach sink $far {
    $sink disconnect
    $sink connect $output
  }
  lappend gate_pins [$clone findITerm CLK]
  puts "clock_tree: [$clone getName] clocks [llength $far] of [llength $sinks] registers"
}

# Move each clock gate to the middle of its registers. The placer put the
# gates near their enable logic, one of them 500 um from its registers in a
# channel between engines, where its tree missed the slew limit.
foreach iterm $gate_pins {
  set gate [$iterm getInst]
  set sinks {}
  foreach sink [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$sink isInputSignal]} { lappend sinks [center_of [[$sink getInst] getBBox]] }
  }
  set x [expr {[tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 0 }]] / [llength $sinks]}]
  set y [expr {[tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 1 }]] / [llength $sinks]}]
  set master [$gate getMaster]
  $gate setLocation [expr {[dbu $x] - [$master getWidth] / 2}] [expr {[dbu $y] - [$master getHeight] / 2}]
}

# Feed each clock gate from its spine's centre, three levels above the taps,
# because each gate adds itself and its own tree ahead of its registers. Each
# gate has a run of its own, with repeaters at most one hop apart, ending in
# a buffer beside the gate, which takes its delay cells. One shared run to
# the gates' mean place left its last buffer driving 14 gate buffers up to
# 1.3 mm apart (0.76 pF, 1.1 ns of slew on the routed top). Each gate drives
# a tree of 40 to 260 registers, so it is upsized from the mapped sdlclkp_1.
set gated_nets {}
set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
foreach iterm $gate_pins {
  set gate [$iterm getInst]
  $gate swapMaster $gate_master
  lassign [center_of [$gate getBBox]] x y
  lassign [nearest [dict get $levels hub] $x $y] feed feed_x feed_y
  set name clk_[$gate getName]
  set net [clock_run ${name}_feed $feed [list $feed_x $feed_y] [list $x [expr {$y + 2.72}]] 1]
  $iterm connect [clock_buffer $name $x [expr {$y + 2.72}] $net]
  set output [[$gate findITerm GCLK] getNet]
  lappend gated_nets [$output getName]
  foreach sink [$output getITerms] {
    if {[$sink isInputSignal]} { dict lappend groups [$output getName] [[$sink getInst] getName] }
  }
  lappend branches [list gate [$block findInst $name] [$output getName]]
}

# Give each SRAM clock pin a buffer beside it, fed from the nearest quarter
# by a branch of its own
foreach iterm $sram_pins {
  lassign [beside $iterm] x y
  lassign [nearest [dict get $levels quarter] $x $y] feed feed_x feed_y
  set name clk_[[$iterm getInst] getName]_[[$iterm getMTerm] getName]
  set net [clock_run ${name}_branch $feed [list $feed_x $feed_y] [list $x $y] 1]
  $iterm connect $net
  lappend branches [list pin [$block findInst ${name}_branch_0] $iterm]
}
foreach entry $engine_buffers {
  lassign $entry iterm inst
  lappend branches [list engine $inst $iterm]
}
global_connect

# Build the trees below the taps and the clock gates in the flow's own
# clock_tree_synthesis, which takes CTS_ARGS after this script
set clock_nets [concat [lmap branch $branches { if {[lindex $branch 0] ne "tap"} continue; lindex $branch 2 }] $gated_nets]
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[join $clock_nets " "]}"

# Read the engines' own insertion delay from their slow view, as the mean of
# its shortest and longest clock tree paths
set insertion ""
foreach path $::env(SLOW_LIB_FILES) {
  if {![string match *qrd_engine_slow.lib $path]} continue
  set handle [open $path]
  set text [read $handle]
  close $handle
  set values [lmap {whole value} [regexp -all -inline \
    {(?:min|max)_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-\d.]+)"\)} $text] { set value }]
  if {[llength $values]} { set insertion [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] }
}
if {$insertion eq ""} { error "clock_tree: no clock tree path in the engine's slow view" }
puts [format "clock_tree: engine insertion delay %.3f ns at the slow corner" $insertion]

# Keep what the alignment needs once the tree is built
namespace eval ::clock_tree {}
set ::clock_tree::insertion $insertion
set ::clock_tree::trunk_start $trunk_start
set ::clock_tree::branches $branches
set ::clock_tree::owners {}
dict for {group names} $groups {
  foreach name $names { dict set ::clock_tree::owners $name $group }
}

# Measure with the sign-off clock arrival helpers, which the SDC also uses
if {![namespace exists ::clock_arrival]} { source /opt/signoff/sdc.tcl }

# Return the slow corner's clock arrival at a pin, in ns
proc ::clock_tree::arrival {iterm} {
  set name [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set found [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise]
  set corner [lindex $::env(CORNERS) 0]
  return [expr {1e9 * [dict get [lindex [dict values $found] 0] $corner]}]
}

# Return the mean arrival of the registers at the slow corner, and that of
# the registers of each tap and gate
proc ::clock_tree::register_means {} {
  variable owners
  estimate_parasitics -placement
  set corner [lindex $::env(CORNERS) 0]
  set all {}
  set by_group {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      set value [expr {1e9 * [dict get $corners $corner]}]
      lappend all $value
      set name [[sta::sta_to_db_inst [$pin instance]] getName]
      if {[dict exists $owners $name]} { dict lappend by_group [dict get $owners $name] $value }
    }
  }
  set means [dict map {group values} $by_group { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]
  return [list [expr {[tcl::mathop::+ {*}$all] / [llength $all]}] $means]
}

# Put a delay cell in front of a buffer's input, beside it
proc ::clock_tree::delay_before {inst cell} {
  set block [ord::get_db_block]
  set input [$inst findITerm A]
  set net [$input getNet]
  set count 0
  while {[$block findInst [$inst getName]_delay$count] ne "NULL"} { incr count }
  lassign [center_of [$inst getBBox]] x y
  $input disconnect
  set output [clock_buffer [$inst getName]_delay$count $x [expr {$y + 2.72}] $net $cell]
  $input connect $output
}

# Return the delay cells that close a lead, coarse ones first. The steps are
# the cells' delay at the slow corner into a light load.
proc ::clock_tree::delay_cells {lead} {
  set coarse 0.46
  set fine 0.16
  set cells {}
  while {$lead > 0.75 * $coarse} {
    lappend cells $::clock_coarse_cell
    set lead [expr {$lead - $coarse}]
  }
  while {$lead > 0.6 * $fine} {
    lappend cells $::clock_fine_cell
    set lead [expr {$lead - $fine}]
  }
  return $cells
}

# Move each register that the tree builder left on a branch net, among the
# leaf buffers, onto the nearest leaf of that net. On a branch net it sees
# the whole branch's wire (397 ps of slew at ss on a b_partial register at
# global route, where its neighbours on leaves had under 200).
proc ::clock_tree::registers_to_leaves {} {
  set block [ord::get_db_block]
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set registers {}
    set leaves {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match sky130_fd_sc_hd__*df* [[$inst getMaster] getName]]} {
        lappend registers $iterm
        continue
      }
      if {![string match sky130_fd_sc_hd__clkbuf* [[$inst getMaster] getName]]} continue
      set output [$inst findITerm X]
      if {[$output getNet] eq "NULL"} continue
      set leaf 1
      foreach sink [[$output getNet] getITerms] {
        if {$sink ne $output && ![string match sky130_fd_sc_hd__*df* [[[$sink getInst] getMaster] getName]]} { set leaf 0 }
      }
      if {$leaf} { lappend leaves $inst }
    }
    if {![llength $registers] || ![llength $leaves]} continue
    foreach iterm $registers {
      lassign [[$iterm getInst] getLocation] x y
      set best ""
      foreach leaf $leaves {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
      $iterm disconnect
      $iterm connect [[$best findITerm X] getNet]
      incr moved
    }
  }
  puts "clock_tree: $moved registers moved from branch nets onto leaves"
}

# Align the branches with the built tree. First the trunk is delayed until
# the top registers land no earlier than the latest engine's registers. Then,
# in a few rounds, every tap's, gate's and engine's registers are brought
# onto the latest group of registers, and the SRAM pins a little ahead of
# it, which helps hold into din0 and the read paths. Delay only ever goes
# in, so the latest group sets the latency.
proc ::clock_tree::align {} {
  variable insertion
  variable trunk_start
  variable branches
  registers_to_leaves
  set_propagated_clock [all_clocks]
  lassign [register_means] mean
  set latest 0.0
  foreach branch $branches {
    lassign $branch kind inst target
    if {$kind eq "engine"} { set latest [expr {max($latest, [arrival $target] + $insertion)}] }
  }
  puts [format "clock_tree: registers at %.3f ns, latest engine registers at %.3f ns" $mean $latest]
  foreach cell [delay_cells [expr {$latest - $mean}]] { delay_before $trunk_start $cell }

  set sram_lead 0.15
  for {set round 1} {$round <= 4} {incr round} {
    lassign [register_means] mean means
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    puts [format "clock_tree: round %d, registers at %.3f ns, latest group at %.3f ns" $round $mean $latest]
    set mean $latest
    set added 0
    foreach branch $branches {
      lassign $branch kind inst target
      switch $kind {
        tap - gate { set lead [expr {$mean - [dict get $means $target]}] }
        engine { set lead [expr {$mean - [arrival $target] - $insertion}] }
        pin { set lead [expr {$mean - $sram_lead - [arrival $target]}] }
      }
      set cells [expr {$round < 4 ? [delay_cells $lead] : {}}]
      puts [format "clock_tree:   %-34s %+.3f ns early, %d delay cells" [$inst getName] $lead [llength $cells]]
      foreach cell $cells { delay_before $inst $cell }
      incr added [llength $cells]
    }
    if {!$added} break
  }
  global_connect
}
