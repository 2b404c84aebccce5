# Scan flop swap

# Replace every D flop by its scan twin of the same drive. The instance keeps
# its name and nets, SCE goes to scan_en and SCD waits for stitching. The
# reset synchronizer stays out of the chains, since a chain through its first
# stage would break the synchronizer's structure.
proc scan_swap {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_en [$block findNet scan_en]
  if {$scan_en eq "NULL"} { error "scan_swap: no scan_en net" }

  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(df(?:xtp|rtp|stp)_\d)$} $master -> base]} continue
    if {[string match {*u_reset_sync[./]*} $name]} {
      incr kept
      continue
    }
    set twin [$db findMaster sky130_fd_sc_hd__s$base]
    if {$twin eq "NULL"} { error "scan_swap: no scan twin for $master" }

    # Record the connections, then rebuild the instance
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} { dict set pins [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $pins { [$scan findITerm $pin] connect $net }
    [$scan findITerm SCE] connect $scan_en
    incr swapped
  }

  # Check that no plain flop is left
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sky130_fd_sc_hd__(df|edf|dlx|dlr|dlclkp)} $master] && ![string match {*u_reset_sync[./]*} [$inst getName]]} {
      error "scan_swap: [$inst getName] ($master) has no scan twin"
    }
  }
  puts "scan_swap: $swapped flops swapped, $kept synchronizer flops kept"
}

scan_swap
