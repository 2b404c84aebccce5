# qrd_engine timing view and abstract

# Write one corner's timing view in a session of its own, since a session
# with several corners gives every view the slow clock-to-output. The SDC is
# read without drivers, which write_timing_model would count into every arc.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)
set source $::env(QRD_ABSTRACT_SOURCE)
set out $::env(QRD_BUILD)/flow/qrd_engine/abstract
file mkdir $out

read_db $::env(RESULTS_DIR)/$source.odb
set ::env(QRD_NO_DRIVERS) 1
read_sdc $::env(QRD_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
if {[string match {[456]_*} $source]} { set_propagated_clock [all_clocks] }
set_clock_latency -source 0 [all_clocks]

write_timing_model -scene $corner -library_name qrd_engine_$corner $out/qrd_engine_$corner.lib
write_abstract_lef -bloat_occupied_layers $out/qrd_engine.lef
puts "abstract: wrote qrd_engine_$corner.lib and qrd_engine.lef from $source"
