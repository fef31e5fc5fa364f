foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
read_db $::env(CLOCK_ODB)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
source $::env(CLOCK_RC)
if {[info exists ::env(CLOCK_SPEF)]} {
  read_spef $::env(CLOCK_SPEF)
} else {
  estimate_parasitics -placement
}

# the partition's own tree, from its view's max_clock_tree_path table
proc view_latency {view slew} {
  set text [read [open $view]]
  set arc {pin\("clk"\).*?timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)}
  regexp $arc $text -> template values
  regexp [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]+)"\)} $template] $text -> index
  set index [split $index ,]
  set values [split $values ,]
  for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

proc summary {values} {
  set values [lsort -real $values]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  set low [lindex $values 0]
  set high [lindex $values end]
  return [list [llength $values] $low $high [expr {$total / [llength $values]}] [expr {$high - $low}]]
}

set view [lsearch -inline -glob $::env(CLOCK_LIBS) *osb_port_*.lib]
set report [open $::env(CLOCK_REPORT) w]
puts $report [format "%-8s %-20s %6s %9s %9s %9s %9s" clock sinks count min_ps max_ps mean_ps skew_ps]

# latest arrival at each clock pin, derates included
foreach clock {clk axi_clk} {
  set groups [dict create registers {} queues {} partitions {} "partition flops" {}]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    switch -glob [get_property [get_cells -of_objects $pin] ref_name] {
      fakeram_* { dict lappend groups queues $arrival }
      osb_port {
        dict lappend groups partitions $arrival
        set inner [view_latency $view [get_property $pin slew_max_rise]]
        dict lappend groups "partition flops" [expr {$arrival + $inner}]
        puts $report [format "# %s: %.1f ps at the pin, %.1f ps inside" [get_full_name $pin] $arrival $inner]
      }
      default { dict lappend groups registers $arrival }
    }
  }
  dict for {group values} $groups {
    if {[llength $values] > 0} {
      lassign [summary $values] count low high mean spread
      puts $report [format "%-8s %-20s %6d %9.1f %9.1f %9.1f %9.1f" $clock $group $count $low $high $mean $spread]
    }
  }
}

# scan_en tree: levels of buffers, their count, the largest fanout and the
# slowest edge at a sink
# The functional constraints hold scan_en low, which leaves it no edge.
unset_case_analysis [get_ports scan_en]
set level [get_nets -of_objects [get_ports scan_en]]
set depth 0
set buffers 0
set widest 0
set slowest 0.0
set sinks 0
while {[llength $level] > 0} {
  set next {}
  foreach net $level {
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set widest [expr {max($widest, [llength $loads])}]
    foreach pin $loads {
      set cell [get_cells -of_objects $pin]
      if {[regexp {^(BUF|INV)} [get_property $cell ref_name]]} {
        incr buffers
        lappend next [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } else {
        incr sinks
        set slowest [expr {max($slowest, [get_property $pin slew_max_rise])}]
      }
    }
  }
  if {[llength $next] > 0} {
    incr depth
  }
  set level $next
}
puts $report [format "scan_en  %d sinks, %d buffers in %d levels, fanout at most %d, slowest edge %.1f ps" \
  $sinks $buffers $depth $widest $slowest]
close $report

report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_clock_latency -include_internal_latency -digits 1
