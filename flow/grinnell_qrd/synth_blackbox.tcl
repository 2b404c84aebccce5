# Engine black box parameters

# Drop the parameters that the engine's black box instances carry from its
# localparams. OpenSTA cannot read a netlist with parameters on a cell.
set names {}
foreach line [split [tee -q -s result.string dump t:qrd_engine] "\n"] {
  if {[regexp {^\s*parameter \\(\S+)} $line -> name]} { lappend names $name }
}
set args {}
foreach name [lsort -unique $names] { lappend args -unset $name }
if {[llength $args]} { setparam {*}$args t:qrd_engine }
puts "synth_blackbox: removed [llength [lsort -unique $names]] parameters from the engine instances"
