set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# a leaf behind a context clock gate would stop the memory with its context
proc ungated {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
          return 0
        }
        set next [[$inst findITerm A] getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return 0
    }
    set net $next
  }
  return 0
}

# memory clock pins onto the register tree
# Each memory is hung two levels above the ungated leaf whose driver stands
# nearest its clock pin. The earlier edge gives the memories' inputs their
# 50 ps of hold with far fewer buffers in the pin channels, and the paths
# into the memories have over 100 ps of setup slack to pay for it.
set levels_above_leaf 2
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clk* [$net getName]]} {
    continue
  }
  set driver ""
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[string match *DF* [[[$iterm getInst] getMaster] getName]]} {
      incr sinks
    }
  }
  if {$driver ne "" && $sinks > 0 && [ungated $net]} {
    lassign [$driver getLocation] x y
    lappend leaves [list $net $x $y]
  }
}
if {[llength $leaves] == 0} {
  error "no leaf nets of the clock tree found"
}
foreach name $::memory_clocks {
  set pin [[$block findInst $name] findITerm clk]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set nearest 1e18
  foreach leaf $leaves {
    lassign $leaf net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set best $net
    }
  }
  set net $best
  for {set level 0} {$level < $levels_above_leaf && [llength [$net getBTerms]] == 0} {incr level} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [[[$iterm getInst] findITerm A] getNet]
        break
      }
    }
  }
  $pin connect $net
  puts [format "memory %s on %s, above leaf %s %.1f um from its pin" $name [$net getName] [$best getName] [expr {$nearest / double($dbu)}]]
}

# port buffers
# The chains are stitched after the port buffers go in, so a scan_in that no
# hold buffer took meets its first flop directly. Every input that reaches
# logic gets a buffer, kept through the later repairs.
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$name eq "clk" || $net eq "NULL"} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name port_buffer -net_name port_net
    set buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
    set_dont_touch [get_cells [$buffer getName]]
    puts "port $name buffered by [$buffer getName]"
  }
}

# constraints against the built tree
# The SDC is read again so that the port budgets count from the registers'
# mean clock arrival. scan_en stays free in the flow, so that the chains'
# shift paths get hold repair too.
set ::clock_tree_built 1
source $::env(PORT_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# setup and hold at both corners
repair_timing_helper
detailed_placement
optimize_mirroring
check_placement -verbose

# tree and slack
estimate_parasitics -placement
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
foreach corner $::env(CORNERS) {
  report_checks -path_delay max -corner $corner -group_path_count 3 -format end
  report_checks -path_delay min -corner $corner -group_path_count 3 -format end
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
