foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(REPORT_ODB)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
source $::env(REPORT_RC)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(REPORT_RCX)
write_spef $::env(REPORT_SPEF)
read_spef $::env(REPORT_SPEF)

# the advance loop of the bit extractor
set loop_ends {}
foreach pattern {mode remaining fill} {
  lappend loop_ends {*}[get_pins -quiet -hierarchical u_builder.u_bit_extractor.${pattern}*/D]
}
if {[llength $loop_ends] > 0} {
  report_checks -path_delay max -to [get_pins -hierarchical u_builder.u_bit_extractor.mode*/D] -digits 1
  report_checks -path_delay max -to $loop_ends -group_path_count 8 -format end -digits 1
}

# the whole block
report_checks -path_delay max -group_path_count 8 -format end -digits 1
report_checks -path_delay min -group_path_count 8 -format end -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators
