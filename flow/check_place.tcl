# Placement gate

# Fail the flow on a constraint that matches nothing, an unconstrained path,
# a macro outside the core or on another, and a supply pin off the grid.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  upvar #0 failures failures
  puts "check_place: FAIL $message"
  incr failures
}

# Read the committed SDC and run check_setup, catching every warning
puts "check_place: reading $::env(QRD_SDC)"
utl::redirectStringBegin
read_sdc $::env(QRD_SDC)
check_setup -verbose
set messages [utl::redirectStringEnd]
# STA-0469 only notes the SRAM's slow-corner derate above 2.0, which is meant.
foreach line [split $messages "\n"] {
  if {[regexp -nocase {warning|error} $line] && ![string match *STA-0469* $line]} { fail $line }
}
if {$failures} { check_setup -verbose }

# Check the macros
set macros {}
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isFixed]} { fail "$name is not fixed ([$inst getPlacementStatus])" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  if {[$box xMin] % 5 || [$box yMin] % 5} { fail "$name is off the manufacturing grid" }
  foreach other $macros {
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      fail "$name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
puts "check_place: [llength $macros] macros checked"

# Check that every supply pin is on a supply net
set supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    incr supplies
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is on no net"
    } elseif {[$net getSigType] ne [$iterm getSigType]} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
    }
  }
}
puts "check_place: $supplies supply pins checked"

# Check the grid of each supply net
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
    fail "grid of [$net getName]: $message"
  }
}

if {$failures} {
  error "check_place: $failures failures"
}
puts "check_place: PASS"
