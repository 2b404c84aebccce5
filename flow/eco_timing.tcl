# Post-route timing setup, shared by flow/eco_extract.tcl and flow/eco.tcl

# Read the SDC again with the tree built, so that the port budgets count from
# the routed clock arrival
set ::clock_tree_built 1
read_sdc $::env(QRD_SDC)
set_propagated_clock [all_clocks]

# The flow's mode leaves scan_en free, so that the shift paths get hold
# repair, and so times its setup paths at the functional period. No mode of
# operation has that: functional operation holds scan_en low, and the chains
# shift at 40 ns (the sign-off modes func and shift). Repairing those paths
# at 12.12 ns made the engine's ECO clone the port buffer of scan_en onto its
# port net (6 loads, 164 fF) and still left them 0.71 ns short. They get three
# functional periods here (36.36 ns), inside the shift period; sign-off times
# them in the shift mode at 40 ns.
foreach port [get_ports -quiet scan_en] {
  set_multicycle_path -setup 3 -from $port
  set_multicycle_path -hold 2 -from $port
}

# Keep the port nets and the cells on them as they are, since the level above
# is built on the load and drive that its view gives. A cell that drives an
# output port is held by its master only (restore_port_cells, after each
# repair): it is also a load of an inner net, and the resizer stops with
# RSZ-3006 where a net it buffers has a held load (the engine's ECO at an
# outline of 434.70 um, on the port buffer of an output).
set ::qrd_port_masters {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial]} continue
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      dict set ::qrd_port_masters [$inst getName] [[$inst getMaster] getName]
    } else {
      $inst setDoNotTouch 1
    }
  }
}

# Put back the master of each cell that drives an output port, where repair
# changed it, and fail where repair took such a cell away
proc restore_port_cells {} {
  set block [ord::get_db_block]
  set restored 0
  dict for {name master} $::qrd_port_masters {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco: repair removed $name, which drives an output port" }
    if {[[$inst getMaster] getName] ne $master} {
      if {![$inst swapMaster [[ord::get_db] findMaster $master]]} { error "eco: cannot give $name its master $master again" }
      incr restored
    }
  }
  puts "eco: [dict size $::qrd_port_masters] cells drive output ports, $restored given their masters again"
}
