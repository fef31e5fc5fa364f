foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design osb_top

# parasitics, the partition's once for every copy, ahead of the constraints,
# since these pick their reference registers by the clocks' arrivals, and
# again after them, since a load set later is timed with the wires only
# once they are read again
proc read_parasitics {} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach copy {u_port0 u_port1 u_port2 u_port3} {
    read_spef -path $copy $::env(FLAT_PORT_SPEF)
  }
}
read_parasitics

# Port budgets count from the mean clock arrival at the top's own registers
# (integration notes, Port budgets), as the top's sign-off reads them through
# the partitions' views. The constraints ask sdc.tcl for that register, which
# would take the partitions' flops too in this flat session, so here the
# constraints are read with at_mean_arrival replaced by top_mean_arrival:
# the mean of the late arrivals at the clock pins of the top's own
# registers (memories and the partitions' flops left out), in the
# constraints' unit, and the register nearest it as the reference pin.
proc top_mean_arrival {clock} {
  set_propagated_clock [get_clocks $clock]
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string first / [get_full_name $cell]] >= 0 || [string match fakeram_* [get_property $cell ref_name]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      error "flat_timing: [get_full_name $pin] has no arrival of $clock"
    }
    lappend arrivals [list $pin $arrival]
  }
  if {![llength $arrivals]} {
    error "flat_timing: no register of the top is clocked by $clock"
  }
  set total 0.0
  foreach entry $arrivals {
    set total [expr {$total + [lindex $entry 1]}]
  }
  set mean [expr {$total / [llength $arrivals]}]
  set nearest [lindex $arrivals 0]
  foreach entry $arrivals {
    if {abs([lindex $entry 1] - $mean) < abs([lindex $nearest 1] - $mean)} {
      set nearest $entry
    }
  }
  lassign $nearest pin arrival
  lappend ::references [format "reference_%s %s late_ps %.1f early_ps %.1f mean_ps %.1f registers %d" $clock \
    [get_full_name $pin] $arrival [get_property $pin arrival_min_rise] $mean [llength $arrivals]]
  return [list -clock $clock -reference_pin $pin]
}

# A port delay against a reference pin is set here as a number against the
# clock: a -max delay counts from the reference register's late arrival and a
# -min delay from its early one, as the sign-off times them and as the
# hand-off's constraints write them. Left to this timer, a reference pin
# would capture an output's setup at its early arrival, and its hold at its
# late one, each with reconvergence credit against the launching branch.
proc port_delay_resolved {command args} {
  set clock ""
  set reference ""
  set sides {}
  set flags {}
  set values {}
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    switch -- $word {
      -clock { set clock [lindex $args [incr index]] }
      -reference_pin { set reference [lindex $args [incr index]] }
      -max - -min { lappend sides [string range $word 1 end] }
      -rise - -fall - -add_delay { lappend flags $word }
      default {
        if {[string match -* $word] && ![string is double -strict $word]} {
          error "flat_timing: $command option $word is not handled"
        }
        lappend values $word
      }
    }
  }
  if {$reference eq ""} {
    return [uplevel 1 [list ::flat_sdc::$command {*}$args]]
  }
  if {[llength $values] != 2 || ![string is double -strict [lindex $values 0]]} {
    error "flat_timing: $command expected a delay and ports, got {$values}"
  }
  lassign $values delay ports
  set clock_objects [get_clocks $clock]
  if {[llength $clock_objects] != 1} {
    error "flat_timing: $command names no single clock: {$clock}"
  }
  set edge [lindex [[lindex $clock_objects 0] waveform] 0]
  set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
  incr ::resolved_delays
  foreach side [expr {[llength $sides] ? $sides : {max min}}] {
    set arrival [get_property $reference arrival_${side}_rise]
    if {![string is double -strict $arrival]} {
      error "flat_timing: [get_full_name $reference] has no $side arrival of $clock"
    }
    set value [expr {$delay + $sign * ($arrival - $edge)}]
    ::flat_sdc::$command -clock $clock_objects {*}$flags -$side $value $ports
  }
}

# constraints of the top, with the clocks as built
set ::clock_tree_built 1
set references {}
set file [open $::env(FLAT_SDC)]
set constraints [read $file]
close $file
set replaced [regsub -all {\mat_mean_arrival\M} $constraints top_mean_arrival constraints]
if {!$replaced} {
  error "flat_timing: $::env(FLAT_SDC) asks for no mean arrival"
}
set flat_sdc [file rootname $::env(FLAT_REPORT)].sdc
set file [open $flat_sdc w]
puts -nonewline $file $constraints
close $file
namespace eval flat_sdc {}
foreach command {set_input_delay set_output_delay} {
  rename ::$command ::flat_sdc::$command
  proc ::$command {args} [format {port_delay_resolved %s {*}$args} $command]
}
set resolved_delays 0
read_sdc $flat_sdc
foreach command {set_input_delay set_output_delay} {
  rename ::$command {}
  rename ::flat_sdc::$command ::$command
}
if {!$resolved_delays} {
  error "flat_timing: no port delay against a reference pin was resolved"
}
if {[llength $references] != $replaced} {
  error "flat_timing: $replaced mean arrivals asked for, [llength $references] measured"
}
set_propagated_clock [all_clocks]

# the partition's memories have only a typical view, as the queues do
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
read_parasitics

# summary, in ps
proc ps {time} {
  return [sta::format_time $time 1]
}
set report [open $::env(FLAT_REPORT) w]
puts $report "setup_slack_ps [ps [sta::worst_slack_cmd max]]"
puts $report "hold_slack_ps [ps [sta::worst_slack_cmd min]]"
puts $report "setup_tns_ps [ps [sta::total_negative_slack_cmd max]]"
puts $report "hold_tns_ps [ps [sta::total_negative_slack_cmd min]]"
foreach reference $references {
  puts $report $reference
}

# Port paths count their budgets from a reference register, so paths
# between two registers or memories are given apart: they have no budget
# to shift.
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
