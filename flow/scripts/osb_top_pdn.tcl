# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard-cell grid
# pdngen puts M6 to M7 cuts 34 nm apart, under the 45 nm that the V6 spacing
# rule asks, so those connections take a wider cut pitch
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# The M7 pairs stand 0.69 um clear of every partition edge (at 12, 133.392,
# 145.392, 266.784, 278.784 and 400.176 um, taken every 10.8 um). Where a
# pair lay just inside a partition, the core grid's M6 to M7 vias and the
# partitions' overlapped out of step and broke the V6 cut spacing.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.16
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# queues
define_pdn_grid -name memories -voltage_domains CORE -macro -cells fakeram_256x64 -halo {0.5 0.54 0.5 0.54}
add_pdn_connect -grid memories -layers {M4 M5}

# partitions
# their supply pins are M6 straps, joined where the top's M7 straps cross them
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells osb_port -halo {0.5 0.54 0.5 0.54}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}
