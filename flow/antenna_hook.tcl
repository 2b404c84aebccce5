# Antenna repair after global route

# Repair with a margin, because the SRAM and engine views carry only estimated
# gate areas and each repair after detailed routing costs another route.
# A level can set its own arguments in QRD_ANTENNA_ARGS, or "none" to leave
# the repair to the detailed router.
set antenna_args {-iterations 5 -ratio_margin 30}
if {[info exists ::env(QRD_ANTENNA_ARGS)]} { set antenna_args $::env(QRD_ANTENNA_ARGS) }
if {$antenna_args ne "none"} { repair_antennas {*}$antenna_args }
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
