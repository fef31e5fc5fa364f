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

# Port paths count their budgets from the mean register arrival, which here
# takes in the partitions' registers too, so paths between two registers or
# memories are given apart: they have no budget to shift.
# a path's pins include its launching clock's, so clock ports are no sign
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
proc is_data_port {pin} {
  set name [get_full_name $pin]
  return [expr {[string first / $name] < 0 && [llength [get_ports -quiet $name]] > 0 && $name ni $::clock_ports}]
}
foreach check {max min} name {setup hold} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay $check -group_path_count 5000 -endpoint_path_count 3] {
    set through_port 0
    foreach pin [concat [[$path_end path] pins] [list [$path_end pin]]] {
      if {[is_data_port $pin]} {
        set through_port 1
        break
      }
    }
    if {$through_port} {
      continue
    }
    if {$worst eq "" || [$path_end slack] < [$worst slack]} {
      set worst $path_end
    }
  }
  if {$worst eq ""} {
    error "flat_timing: no internal path among the worst for $name"
  }
  puts $report "internal_${name}_slack_ps [ps [$worst slack]] [get_full_name [$worst pin]]"
}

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
