# Worst setup and hold by path class, for the cycle budgets of the
# specification's Speed grades. The classes overlap: a path from a memory
# into the bit extractor counts in both. A class that matches no path is an
# error, so that a renamed block cannot pass as a class without misses.
# Environment: CLASS_LEVEL (osb_port or osb_top), CLASS_ODB, CLASS_SDC,
# CLASS_LIBS, CLASS_RC, CLASS_PROPAGATED (1 after the clock tree),
# CLASS_SPEF (optional), CLASS_REPORT.
foreach lib $::env(CLASS_LIBS) {
  read_liberty $lib
}
read_db $::env(CLASS_ODB)
set propagated [expr {[info exists ::env(CLASS_PROPAGATED)] && $::env(CLASS_PROPAGATED)}]
set ::clock_tree_built $propagated
read_sdc $::env(CLASS_SDC)
if {$propagated} {
  set_propagated_clock [all_clocks]
}
source $::env(CLASS_RC)
if {[info exists ::env(CLASS_SPEF)] && $::env(CLASS_SPEF) ne ""} {
  read_spef $::env(CLASS_SPEF)
} else {
  estimate_parasitics -placement
}

proc registers_of {pattern} {
  set cells {}
  foreach cell [get_cells -quiet $pattern] {
    if {[get_property [get_lib_cells -of_objects $cell] is_sequential]} {
      lappend cells $cell
    }
  }
  return $cells
}

set memories [get_cells -quiet -filter "ref_name =~ fakeram*"]
if {$::env(CLASS_LEVEL) eq "osb_port"} {
  set classes [list \
    "bit extractor" [list -to [registers_of u_builder.u_bit_extractor.*]] \
    "scanner" [list -to [registers_of u_builder.u_scanner.*]] \
    "memory outputs" [list -from $memories] \
    "into memories" [list -to $memories] \
    "input ports" [list -from [all_inputs]] \
    "output ports" [list -to [all_outputs]] \
    "all" {}]
} else {
  set partitions [get_cells -filter "ref_name == osb_port"]
  set plc [get_ports {plc_valid plc_data[*] plc_last sym_strobe}]
  set plc_names [lmap port $plc {get_full_name $port}]
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $plc_names} {
      lappend inputs $port
    }
  }
  set classes [list \
    "PLC capture" [list -from $plc] \
    "other inputs" [list -from $inputs] \
    "outputs" [list -to [all_outputs]] \
    "into partitions" [list -to $partitions] \
    "from partitions" [list -from $partitions] \
    "queue outputs" [list -from $memories] \
    "into queues" [list -to $memories] \
    "all" {}]
}

set report [open $::env(CLASS_REPORT) w]
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match *_ASAP7_75t_* $master] && ![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    incr cells
    if {[string match *_ASAP7_75t_SL $master]} {
      incr slvt
    }
  }
}
puts $report [format "cells %d slvt %d slvt_pct %.1f" $cells $slvt [expr {100.0 * $slvt / $cells}]]
puts $report [format "%-6s %-18s %9s %11s %9s  %s" check class wns_ps tns_ps failing worst_path]
foreach {check delay} {setup max hold min} {
  foreach {name filter} $classes {
    set worst [find_timing_paths -path_delay $delay {*}$filter -group_path_count 1 -endpoint_path_count 1]
    if {[llength $worst] == 0} {
      error "class $name matches no $check path"
    }
    # one path for each path group: the worst of them
    set worst [lindex [lsort -real -index 0 [lmap path $worst {list [get_property $path slack] $path}]] 0 1]
    set failing [find_timing_paths -path_delay $delay {*}$filter -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0.0]
    set tns 0.0
    foreach path $failing {
      set tns [expr {$tns + [get_property $path slack]}]
    }
    puts $report [format "%-6s %-18s %9.1f %11.1f %9d  %s -> %s" $check [string map {" " _} $name] \
      [get_property $worst slack] $tns [llength $failing] \
      [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
  }
}
close $report
