# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard-cell grid
# the partition's supply pins are its M6 straps, which the top joins from M7
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M5 straps stand in pairs, VSS at 0.3 um and VDD beside it. Where a VDD
# strap runs in line with a north pin, it stops short of the top VDD rail,
# which then has no via there; a flow that gives PORT_M5_VDD_OFFSET draws the
# VDD straps on their own from that offset, and the VSS straps stay as they
# are (the 1.2 GHz grade's flow does).
if {[info exists ::env(PORT_M5_VDD_OFFSET)]} {
  add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch 5.4 -offset 0.3 -nets VSS
  add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch 5.4 -offset $::env(PORT_M5_VDD_OFFSET) -nets VDD
} else {
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# memories
# their rails are M4 bars across the whole macro, picked up by the M5 straps
# that run over them
define_pdn_grid -name memories -voltage_domains CORE -macro -orient {R0 MY} -halo {0.5 0.54 0.5 0.54} -default
add_pdn_connect -grid memories -layers {M4 M5}
