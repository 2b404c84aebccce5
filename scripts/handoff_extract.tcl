# Hand-off parasitics

source $::env(SCRIPTS_DIR)/util.tcl
set design $::env(DESIGN_NAME)
set out $::env(QRD_HANDOFF_OUT)
read_db $::env(RESULTS_DIR)/6_final.odb
set_thread_count $::env(NUM_CORES)

# Set the kit's documented contact resistances, which the platform's layers lack
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extract each sign-off corner with the kit's rules for it
define_process_corner -ext_model_index 0 X
foreach {view rules} {slow max typ nom fast min} {
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
  write_spef $out/${design}_$view.spef
  puts "handoff: wrote ${design}_$view.spef with the $rules rules"
}
