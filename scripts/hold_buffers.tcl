set_thread_count $::env(HOLD_THREADS)
foreach lib $::env(HOLD_LIBS) {
  read_liberty $lib
}
read_db $::env(HOLD_ODB)
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
source $::env(HOLD_RC)
if {[info exists ::env(HOLD_SPEF)] && $::env(HOLD_SPEF) ne ""} {
  read_spef $::env(HOLD_SPEF)
} else {
  estimate_parasitics -placement
}

# HOLD_CRPR=0 keeps the clock reconvergence pessimism in, for comparison
if {[info exists ::env(HOLD_CRPR)]} {
  sta::set_crpr_enabled $::env(HOLD_CRPR)
}

# The flow repairs hold with scan_en free, so that the chains' shift paths
# are timed too. The same is done here, or those buffers would sit on no path.
if {[info exists ::env(HOLD_SCAN_FREE)] && $::env(HOLD_SCAN_FREE)} {
  unset_case_analysis [get_ports scan_en]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# hold buffers, as the repair names them
set hold_cells [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} {
    continue
  }
  set master [$inst getMaster]
  if {![string match BUF* [$master getName]]} {
    error "hold_buffers: [$inst getName] is a [$master getName], not a buffer"
  }
  dict set hold_cells [$inst getName] [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
if {[dict size $hold_cells] == 0} {
  error "hold_buffers: no hold buffers in $::env(HOLD_ODB)"
}

proc is_hold {inst} {
  return [dict exists $::hold_cells [$inst getName]]
}

# chains: hold buffers joined by their nets, from the first buffer down
set chains {}
dict for {name area} $hold_cells {
  set inst [$block findInst $name]
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {$driver ne "NULL" && $driver ne "" && [is_hold [$driver getInst]]} {
    continue
  }
  set members {}
  set front [list $inst]
  while {[llength $front] > 0} {
    set next {}
    foreach buffer $front {
      lappend members [$buffer getName]
      foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal] && [is_hold [$iterm getInst]]} {
          lappend next [$iterm getInst]
        }
      }
    }
    set front $next
  }
  lappend chains $members
}
set chained 0
foreach members $chains {
  incr chained [llength $members]
}
if {$chained != [dict size $hold_cells]} {
  error "hold_buffers: $chained of [dict size $hold_cells] hold buffers are in a chain from a driver of their own"
}

# kind of a path's start and end pin
proc pin_kind {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    return port
  }
  set master [get_property [get_cells -of_objects $pin] ref_name]
  switch -glob $master {
    osb_port { return partition }
    fakeram* { return memory }
  }
  return register
}

proc path_class {start end end_pin} {
  set end_name [get_property $end_pin lib_pin_name]
  switch -- $start,$end {
    register,register {
      if {$end_name eq "SI"} {
        return "scan shift, top to top"
      }
      if {$end_name eq "SE"} {
        return "scan enable"
      }
      return "function, top to top"
    }
    port,register { return "input port to top" }
    register,port { return "top to output port" }
    register,partition { return "top to partition" }
    partition,register {
      if {$end_name eq "SI"} {
        return "scan shift, partition to top"
      }
      return "partition to top"
    }
    port,partition { return "input port to partition" }
    partition,port { return "partition to output port" }
    partition,partition { return "partition to partition" }
    port,port { return "input to output port" }
  }
  if {$end eq "memory"} {
    return "memory inputs, from $start"
  }
  return "$start to $end"
}

# figures of one reported path: its first data pin, the hold buffers' delay
# (each line holds the wire into its cell too), launch and capture clock
# arrival, and the clock reconvergence pessimism taken back
proc path_figures {text} {
  set section 0
  set hold_delay 0.0
  set start ""
  set launch ""
  set capture ""
  set crpr 0.0
  foreach line [split $text \n] {
    if {[string match "*data arrival time*" $line]} {
      set section 1
      continue
    }
    if {[string match "*data required time*" $line] && $section == 1} {
      break
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock reconvergence pessimism} $line -> delay]} {
      set crpr [expr {-$delay}]
      continue
    }
    if {![regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]\s+(\S+)} $line -> delay time pin]
        || [string match "*external delay*" $line]} {
      continue
    }
    if {$section == 0 && $launch ne "" && $start eq ""} {
      set start $pin
    }
    if {[regexp {/(CLK|clk)$} $pin]} {
      if {$section == 0} {
        set launch $time
      } else {
        set capture $time
      }
    } elseif {$section == 0 && [regexp {^hold[0-9]+/Y$} $pin]} {
      set hold_delay [expr {$hold_delay + $delay}]
    }
  }
  if {$start eq "" || $capture eq ""} {
    error "hold_buffers: no start or clock arrival in the path report:\n$text"
  }
  return [list $start $hold_delay $launch $capture $crpr]
}

# worst hold path through each chain, and its slack without the hold buffers
# on it (their cells and the wire into each)
set details [open $::env(HOLD_REPORT).chains w]
puts $details [join {first buffers area_um2 class start end slack_ps hold_delay_ps slack_without_ps launch_ps capture_ps crpr_ps members} \t]
set classes [dict create]
set tightest [dict create]
foreach members $chains {
  set pins {}
  foreach name $members {
    lappend pins [get_pins $name/Y]
  }
  set worst ""
  foreach path_end [find_timing_paths -path_delay min -through $pins -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [$path_end slack] < [$worst slack]} {
      set worst $path_end
    }
  }
  set area 0.0
  foreach name $members {
    set area [expr {$area + [dict get $hold_cells $name]}]
  }
  if {$worst eq ""} {
    set class "on no timed path"
    set row [list [lindex $members 0] [llength $members] [format %.3f $area] $class - - - - - - - - $members]
    dict lappend classes $class [list [llength $members] $area {} {} {} {} {}]
  } else {
    # start, hold buffers' delay, clock arrivals and pessimism removed, from
    # the report of that path
    set end_pin [$worst pin]
    with_output_to_variable text {
      report_checks -path_delay min -through $pins -to $end_pin -format full_clock_expanded -digits 3
    }
    lassign [path_figures $text] start_name hold_delay launch capture crpr
    set start_pin [get_pins -quiet $start_name]
    if {[llength $start_pin] == 0} {
      set start_pin [get_ports $start_name]
    }
    set class [path_class [pin_kind $start_pin] [pin_kind $end_pin] $end_pin]
    set slack [sta::time_sta_ui [$worst slack]]
    set slack_without [expr {$slack - $hold_delay}]
    set row [list [lindex $members 0] [llength $members] [format %.3f $area] $class \
      [get_full_name $start_pin] [get_full_name $end_pin] [format %.1f $slack] [format %.1f $hold_delay] \
      [format %.1f $slack_without] [format %.1f $launch] [format %.1f $capture] [format %.1f $crpr] $members]
    dict lappend classes $class [list [llength $members] $area $slack $slack_without $launch $capture $crpr]
    if {![dict exists $tightest $class] || $slack_without < [lindex [dict get $tightest $class] 0]} {
      dict set tightest $class [list $slack_without $text]
    }
  }
  puts $details [join $row \t]
}
close $details

# the path of each class that would miss most without its buffers
set paths [open $::env(HOLD_REPORT).paths w]
dict for {class tight} $tightest {
  puts $paths [format "%s: %.1f ps without the hold buffers\n%s" $class {*}$tight]
}
close $paths

# classes, largest first
proc median {values} {
  set values [lsort -real $values]
  if {[llength $values] == 0} {
    return nan
  }
  return [lindex $values [expr {[llength $values] / 2}]]
}
set rows {}
dict for {class chains_of_class} $classes {
  set count 0
  set area 0.0
  set missing 0
  foreach column {with without launch capture crpr} {
    set $column {}
  }
  foreach chain $chains_of_class {
    lassign $chain buffers chain_area slack slack_without launch_time capture_time crpr_time
    incr count $buffers
    set area [expr {$area + $chain_area}]
    if {$slack ne ""} {
      lappend with $slack
      lappend without $slack_without
      lappend launch $launch_time
      lappend capture $capture_time
      lappend crpr $crpr_time
      if {$slack_without < 0} {
        incr missing
      }
    }
  }
  lappend rows [list $class [llength $chains_of_class] $count $area $missing \
    [median $with] [median $without] [median $launch] [median $capture] [median $crpr]]
}

# medians over the chains of a class; missing counts the chains whose path
# would fail hold without its hold buffers
set report [open $::env(HOLD_REPORT) w]
set heading "%-30s %6s %7s %8s %7s %7s %8s %7s %8s %6s"
set line "%-30s %6d %7d %8.2f %7d %7.1f %8.1f %7.1f %8.1f %6.1f"
puts $report [format $heading class chains buffers area_um2 missing with_ps without_ps launch_ps capture_ps crpr_ps]
set total_count 0
set total_area 0.0
foreach row [lsort -integer -decreasing -index 2 $rows] {
  puts $report [format $line {*}$row]
  incr total_count [lindex $row 2]
  set total_area [expr {$total_area + [lindex $row 3]}]
}
puts $report [format "%-30s %6d %7d %8.2f" total [llength $chains] $total_count $total_area]
close $report
