# one corner of a routed level, with clocks propagated as the project's
# constraints propagate them once the tree is built
foreach lib $::env(SDC_LIBS) {
  read_liberty $lib
}
read_verilog $::env(SDC_NETLIST)
link_design $::env(SDC_DESIGN)
read_spef $::env(SDC_SPEF)
set ::clock_tree_built 1

# port delays, kept as each statement calls them
set delay_calls {}
foreach command {set_input_delay set_output_delay} {
  rename ::$command ::handoff_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    lappend ::delay_calls [list COMMAND $args]
    uplevel 1 [list ::handoff_COMMAND {*}$args]
  }]
}

# statements of the constraints, as written
proc read_statements {path} {
  set file [open $path]
  set lines [split [string trimright [read $file] \n] \n]
  close $file
  set statements {}
  set pending ""
  foreach line $lines {
    append pending $line
    if {[info complete $pending] && ![regexp {(^|[^\\])(\\\\)*\\$} $line]} {
      lappend statements $pending
      set pending ""
    } else {
      append pending \n
    }
  }
  if {$pending ne ""} {
    error "$path ends inside a command"
  }
  return $statements
}

# the words of a command as written, split where the text so far is complete
proc command_words {command} {
  regsub -all {\\\n\s*} $command " " command
  set words {}
  set word ""
  foreach part [split [string trim $command] " \t\n"] {
    if {$word eq "" && $part eq ""} continue
    set word [expr {$word eq "" ? $part : "$word $part"}]
    if {[info complete $word]} {
      lappend words $word
      set word ""
    }
  }
  if {$word ne ""} {
    error "cannot split into words: $command"
  }
  return $words
}

# sdc.tcl propagates the clocks where it measures them, so a statement that
# is not kept as written is followed by the propagation that it made
proc propagation {} {
  set new {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    if {[get_property $clock is_propagated] && $name ni $::propagated} {
      lappend new $name
      lappend ::propagated $name
    }
  }
  if {![llength $new]} {
    return {}
  }
  return [list [list keep "set_propagated_clock \[get_clocks {[lsort $new]}\]"]]
}

# clock arrival at a register pin from the clock's edge, late for max and
# early for min
proc reference_arrival {pin clock side} {
  set clocks [lmap found [get_property $pin clocks] { get_name $found }]
  if {$clocks ne [list $clock]} {
    error "[get_full_name $pin] is reached by {$clocks}, not by $clock alone"
  }
  set edge [lindex [[lindex [get_clocks $clock] 0] waveform] 0]
  set arrival [get_property $pin arrival_${side}_rise]
  if {![string is double -strict $arrival]} {
    error "[get_full_name $pin] has no $side arrival of $clock"
  }
  return [expr {$arrival - $edge}]
}

proc object_name {object} {
  if {[catch {get_name $object} name]} {
    return $object
  }
  return $name
}

# one port delay as numbers against the clock at its port: the input's launch
# moves later by the register's arrival, and the output's capture too
proc resolve_delay {command arguments object} {
  set clock ""
  set reference ""
  set sides {}
  set flags {}
  set values {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    switch -- $word {
      -clock { set clock [object_name [lindex $arguments [incr index]]] }
      -reference_pin { set reference [lindex [lindex $arguments [incr index]] 0] }
      -max - -min { lappend sides [string range $word 1 end] }
      -rise - -fall - -add_delay - -clock_fall - -level_sensitive -
      -network_latency_included - -source_latency_included { lappend flags $word }
      default {
        if {[string match -* $word] && ![string is double -strict $word]} {
          error "$command: option $word is not handled"
        }
        lappend values $word
      }
    }
  }
  if {[llength $values] != 2} {
    error "$command: expected a delay and the ports, got {$values}"
  }
  set delay [lindex $values 0]
  set clock_options [expr {$clock eq "" ? {} : [list -clock $clock]}]
  if {$reference eq ""} {
    return [list [join [list $command {*}$clock_options {*}$flags {*}[lmap side $sides { string cat - $side }] $delay $object]]]
  }
  if {"-clock_fall" in $flags} {
    error "$command: a reference pin on the falling edge is not handled"
  }
  set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
  set resolved {}
  foreach side [expr {[llength $sides] ? $sides : {max min}}] {
    set value [expr {$delay + $sign * [reference_arrival $reference $clock $side]}]
    lappend resolved [join [list $command {*}$clock_options {*}$flags -$side [format %.4f $value] $object]]
  }
  return $resolved
}

proc uses_variable {text names} {
  foreach name $names {
    if {[regexp [format {\$(\{%s\}|%s\M)} $name $name] $text]} {
      return 1
    }
  }
  return 0
}

# read the constraints statement by statement and write them back, the
# port delays with numbers and without the helpers that measured them
set source $::env(SDC_SOURCE)
set unit [sta::unit_scale_abbreviation time][sta::unit_suffix time]
set output {}
set dropped {}
set propagated {}
propagation
foreach statement [read_statements $source] {
  set first [lindex [command_words $statement] 0]
  set calls [llength $delay_calls]
  uplevel #0 $statement
  set calls [lrange $delay_calls $calls end]

  if {$first eq "source"} {
    if {[file tail [lindex [command_words $statement] end]] ne "sdc.tcl"} {
      error "$source sources a file of its own: $statement"
    }
    lappend output {*}[propagation]
    continue
  }

  if {[regexp {\m(at_mean_arrival|mean_clock_arrival)\M} $statement] && ![llength $calls]} {
    if {$first ne "set"} {
      error "$source: the arrival is not set to a variable: $statement"
    }
    set name [lindex [command_words $statement] 1]
    lappend dropped $name
    set words [uplevel #0 [list set $name]]
    set at [lsearch -exact $words -reference_pin]
    if {$at >= 0} {
      set pin [lindex $words $at+1]
      set clock [lindex $words [lsearch -exact $words -clock]+1]
      set text [format "# %s arrives at %s, the register nearest the mean, %.4f %s early and %.4f %s late" \
        $clock [get_full_name $pin] [reference_arrival $pin $clock min] $unit [reference_arrival $pin $clock max] $unit]
      lappend output [list keep $text]
    }
    lappend output {*}[propagation]
    continue
  }

  if {[llength $calls]} {
    if {[llength $calls] != 1 || $first ne [lindex $calls 0 0]} {
      error "$source: expected one $first call from: $statement"
    }
    lappend output [list resolve {*}[lindex $calls 0] [lindex [command_words $statement] end]]
    lappend output {*}[propagation]
    continue
  }

  if {[uses_variable $statement $dropped]} {
    error "$source: a statement uses the measured arrival: $statement"
  }
  lappend output [list keep $statement]
  propagation
}

# the numbers come from the timing with every constraint read
set lines [list "# generated by scripts/handoff_sdc.tcl from $source, $::env(SDC_LABEL)"]
set resolved 0
foreach item $output {
  switch -- [lindex $item 0] {
    resolve {
      lassign $item kind command arguments object
      if {[uses_variable $object $dropped]} {
        error "$source: the ports of a delay use the measured arrival: $object"
      }
      lappend lines {*}[resolve_delay $command $arguments $object]
      incr resolved
    }
    keep {
      lappend lines [lindex $item 1]
    }
  }
}
if {$resolved != [llength $delay_calls]} {
  error "$resolved port delays written, [llength $delay_calls] called"
}

set file [open $::env(SDC_OUT).new w]
puts $file [join $lines \n]
close $file
file rename -force $::env(SDC_OUT).new $::env(SDC_OUT)
puts "handoff_sdc: $resolved port delays written to $::env(SDC_OUT)"
