# one corner of a routed level
foreach lib $::env(SLACK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(SLACK_NETLIST)
link_design $::env(SLACK_DESIGN)
read_spef $::env(SLACK_SPEF)
set ::clock_tree_built 1

# ports given an external delay
set budgeted {}
foreach command {set_input_delay set_output_delay} {
  rename ::$command ::slack_$command
  proc ::$command {args} [string map [list COMMAND $command DIRECTION [string range $command 4 end-6]] {
    foreach object [lindex $args end] {
      dict set ::budgeted [get_full_name $object] [list DIRECTION $object]
    }
    uplevel 1 [list ::slack_COMMAND {*}$args]
  }]
}

read_sdc $::env(SLACK_SDC)
if {$::env(SLACK_ALONE) && ([namespace exists ::clock_arrival] || [info commands at_mean_arrival] ne "")} {
  error "$::env(SLACK_SDC) reads the sign-off's sdc.tcl"
}
set_propagated_clock [all_clocks]
if {![dict size $budgeted]} {
  error "$::env(SLACK_SDC) gives no port an external delay"
}

# worst setup and hold slack of each port
proc slack_text {value} {
  if {[string match -nocase *inf* $value]} {
    return [string map {inf INF Inf INF} $value]
  }
  if {[string is double -strict $value]} {
    return [format %.4f $value]
  }
  return $value
}

set file [open $::env(SLACK_OUT).new w]
puts $file "unit [sta::unit_scale_abbreviation time][sta::unit_suffix time]"
foreach name [lsort -dictionary [dict keys $budgeted]] {
  lassign [dict get $budgeted $name] direction port
  puts $file "port $name $direction [slack_text [get_property $port slack_max]] [slack_text [get_property $port slack_min]]"
}
puts $file "ports [dict size $budgeted]"
close $file
file rename -force $::env(SLACK_OUT).new $::env(SLACK_OUT)
