# Antenna repair after global route

# Repair with a margin, because the SRAM and engine views carry only estimated
# gate areas and each repair after detailed routing costs another route.
# Its reroutes allow congestion, as the first route's do: without that, the
# reroute after the diodes stopped on GRT-0232 at both levels in the plan of
# release 1.1 (1,638 diodes in the engine, 3,384 at the top), whatever the
# global route before it allowed. A level can set its own arguments in
# QRD_ANTENNA_ARGS, or "none" to leave the repair to the detailed router.
set antenna_args {-iterations 5 -ratio_margin 30 -allow_congestion}
if {[info exists ::env(QRD_ANTENNA_ARGS)]} { set antenna_args $::env(QRD_ANTENNA_ARGS) }
if {$antenna_args ne "none"} { repair_antennas {*}$antenna_args }
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
