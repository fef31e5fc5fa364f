foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design osb_top

# constraints of the top, with the clocks as built
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# the partition's memories have only a typical view, as the queues do
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# parasitics, the partition's once for every copy
read_spef $::env(FLAT_TOP_SPEF)
foreach copy {u_port0 u_port1 u_port2 u_port3} {
  read_spef -path $copy $::env(FLAT_PORT_SPEF)
}

# summary, in ps
proc ps {time} {
  return [sta::format_time $time 1]
}
set report [open $::env(FLAT_REPORT) w]
puts $report "setup_slack_ps [ps [sta::worst_slack_cmd max]]"
puts $report "hold_slack_ps [ps [sta::worst_slack_cmd min]]"
puts $report "setup_tns_ps [ps [sta::total_negative_slack_cmd max]]"
puts $report "hold_tns_ps [ps [sta::total_negative_slack_cmd min]]"

# worst endpoint of each level, from the worst endpoints of the whole
foreach check {max min} {
  set worst [dict create]
  foreach path_end [find_timing_paths -path_delay $check -group_path_count 5000 -endpoint_path_count 1] {
    set endpoint [get_full_name [$path_end pin]]
    set slack [$path_end slack]
    set level top
    regexp {^(u_port[0-3])/} $endpoint -> level
    if {![dict exists $worst $level] || $slack < [lindex [dict get $worst $level] 0]} {
      dict set worst $level [list $slack $endpoint]
    }
  }
  foreach level {top u_port0 u_port1 u_port2 u_port3} {
    if {[dict exists $worst $level]} {
      lassign [dict get $worst $level] slack endpoint
      puts $report [format "%s %-8s %8s %s" $check $level [ps $slack] $endpoint]
    } else {
      puts $report [format "%s %-8s not among the 5000 worst endpoints of a group" $check $level]
    }
  }
}
close $report

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {slew cap} -digits 1
report_checks -path_delay min -fields {slew cap} -digits 1
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
