# Synthesis with held adders

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Keep the listed modules as blocks of their own
foreach module [env_var_or_empty SYNTH_KEEP_MODULES] {
  select -module $module
  setattr -mod -set keep_hierarchy 1
  select -clear
}

# Elaborate flat and map to generic gates
set synth_full_args [concat [env_var_or_empty SYNTH_ARGS] -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -run :fine {*}$synth_full_args
json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_full_args
chformal -remove
delete t:\$print
renames -wire
opt -purge

# Map full and half adders to the kit's cells, except in the held adds.
# QRD_ADDER_HOLD names the wires of each add by pattern. The add is held with
# its whole input cone back to the registers and the gates that read those
# wires, so that ABC maps the register-to-register path in one piece: it
# cannot see through an adder cell, and would map a prefix adder behind one
# for area, as a ripple.
if {[env_var_exists_and_non_empty ADDER_MAP_FILE]} {
  set held_any 0
  foreach pattern [env_var_or_empty QRD_ADDER_HOLD] {
    select -set pattern_held w:$pattern %cie* w:$pattern %co1 %u t:* %i
    set listed [string trim [tee -q -s result.string select -list @pattern_held]]
    if {$listed eq ""} {
      error "synth: no add matches $pattern"
    }
    puts "synth: holding [llength [split $listed "\n"]] cells of $pattern"
    if {$held_any} {
      select -set held @held @pattern_held %u
    } else {
      select -set held @pattern_held
    }
    set held_any 1
  }
  if {$held_any} {
    extract_fa {*}[env_var_or_empty QRD_ADDER_KINDS] * @held %d
  } else {
    extract_fa {*}[env_var_or_empty QRD_ADDER_KINDS]
  }
  techmap -map $::env(ADDER_MAP_FILE)
  techmap
  opt -fast -purge
}

# Map latches, registers and logic
if {[env_var_exists_and_non_empty LATCH_MAP_FILE]} {
  techmap -map $::env(LATCH_MAP_FILE)
}
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
if {$::env(SYNTH_INSBUF)} {
  insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)
}

# Report and write
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
