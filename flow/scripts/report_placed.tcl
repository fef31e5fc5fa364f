foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(REPORT_ODB)
read_sdc $::env(REPORT_SDC)
source $::env(REPORT_RC)
estimate_parasitics -placement

# summary
report_units
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
puts "instances [llength [get_cells -hierarchical *]]"

# worst endpoints, then the worst paths in full
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 4 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 3 -format end
check_setup -verbose
