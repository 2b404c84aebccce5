# qrd_engine power grid

# Connect the cell supplies
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
global_connect

# Build rails on met1 and straps on met4, which are the partition's pins
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name engine -voltage_domains CORE -pins met4
add_pdn_stripe -grid engine -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid engine -layer met4 -width 1.6 -pitch 27.14 -offset 13.57 -extend_to_boundary
add_pdn_connect -grid engine -layers {met1 met4}
