set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# leaf nets of the register tree, with their driver's place
proc leaf_nets {block clock_root} {
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set flops 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[string match *DF* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr flops
      }
    }
    if {$driver eq "" || $flops == 0} {
      continue
    }
    set root $net
    for {set depth 0} {$depth < 64} {incr depth} {
      set source ""
      foreach iterm [$root getITerms] {
        if {[$iterm isOutputSignal]} {
          set source [[$iterm getInst] findITerm A]
        }
      }
      if {$source eq "" || $source eq "NULL" || [$source getNet] eq "NULL"} {
        break
      }
      set root [$source getNet]
    }
    if {[$root getName] eq $clock_root} {
      lassign [$driver getLocation] x y
      lappend leaves [list $net $x $y]
    }
  }
  return $leaves
}

# queue clock pins onto the register tree
# Each queue is driven by a buffer of its own, hung two levels above the leaf
# whose driver stands nearest its clock pin. The buffer's own delay brings
# the queues to within about 10 ps of the registers, so their inputs' 50 ps
# of hold still takes hold buffers (148 on route-top-final). Hung there
# without the buffer, the queue's pin and wire slowed every register below
# that net by up to 200 ps.
set levels_above_leaf 2
set ::queue_buffers {}
foreach queue $::queue_clocks {
  lassign $queue name clock
  set leaves [leaf_nets $block $clock]
  if {[llength $leaves] == 0} {
    error "no leaf nets found under $clock"
  }
  set pin [[$block findInst $name] findITerm clk]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest 1e18
  foreach leaf $leaves {
    lassign $leaf net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set leaf_net $net
    }
  }
  set net $leaf_net
  for {set level 0} {$level < $levels_above_leaf} {incr level} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set upper [[[$iterm getInst] findITerm A] getNet]
      }
    }
    if {[llength [$upper getBTerms]] > 0} {
      break
    }
    set net $upper
  }
  set buffer_name queue_clock_[llength $::queue_buffers]
  lappend ::queue_buffers ${buffer_name}_buffer
  set queue_net [clock_buffer $block $buffer_name BUFx4f_ASAP7_75t_R $net \
    [expr {[$box xMax] / double($dbu) + 2.0}] [expr {$pin_y / double($dbu)}]]
  $pin connect $queue_net
  puts [format "queue %s by %s on %s, above leaf %s %.1f um from its pin" $name $buffer_name [$net getName] \
    [$leaf_net getName] [expr {$nearest / double($dbu)}]]
}
estimate_parasitics -placement

# mean latest arrival at the registers of one clock, macros left out
proc mean_latency {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master eq "osb_port" || [string match fakeram* $master]} {
      continue
    }
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}

# the partition's own tree, from its slow view's max_clock_tree_path table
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

# mean arrival at the partitions' registers
proc partition_latency {view} {
  set total 0.0
  set pins [get_pins -of_objects [get_cells -filter "ref_name == osb_port"] -filter "name == clk"]
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    set total [expr {$total + $arrival + [view_latency $view [get_property $pin slew_max_rise]]}]
  }
  return [expr {$total / [llength $pins]}]
}

# trunks
# Delay buffers go in, one at a time, right after the branch buffer of
# whichever side comes first at the slow corner, until the registers of clk
# meet those inside the partitions and the registers of axi_clk meet those of
# clk. The trunks are built of one cell, BUFx2, so that they follow each
# other between the corners.
# The routed layout reads the top's registers about 20 ps earlier against
# the partitions than this placement estimate does (18.7 and 24.6 ps in two
# builds), so that trunk stops only once the estimate reads the registers
# 10 ps late. Stopped at 10 ps early, it left them 22.9 ps ahead of the
# partitions' flops at SS, which flat timing counts against the top's inputs.
proc trunk {block branch gap_script {stop 10.0}} {
  set driver [$block findInst ${branch}_buffer]
  lassign [$driver getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  set stages {}
  for {set stage 0} {$stage < 40} {incr stage} {
    set gap [uplevel #0 $gap_script]
    puts [format "%s: %.1f ps early after %d delay buffers" $branch $gap $stage]
    if {$gap < $stop} {
      break
    }
    set net [[$driver findITerm Y] getNet]
    buffer_loads $block ${branch}_delay_$stage BUFx2_ASAP7_75t_R $net \
      [expr {$x / double($dbu) - 2.0 * ($stage + 1)}] [expr {$y / double($dbu) + 1.0}]
    lappend stages ${branch}_delay_${stage}_buffer
    estimate_parasitics -placement
  }
  return $stages
}

set view [lsearch -inline -glob $::env(SLOW_LIB_FILES) *osb_port_slow.lib]
set delay_cells {}
estimate_parasitics -placement
if {[mean_latency clk] < [partition_latency $view]} {
  lappend delay_cells {*}[trunk $block clk_registers "expr {\[partition_latency $view\] - \[mean_latency clk\]}" -10.0]
} else {
  lappend delay_cells {*}[trunk $block clk_partitions "expr {\[mean_latency clk\] - \[partition_latency $view\]}"]
}
lappend delay_cells {*}[trunk $block axi_clk_spine {expr {[mean_latency clk] - [mean_latency axi_clk]}}]
set_dont_touch [get_cells [concat $delay_cells $::queue_buffers]]
global_connect
detailed_placement

# constraints against the built tree
# The SDC is read again so that the port budgets count from the registers'
# mean clock arrival. scan_en stays free in the flow, so that the shift
# paths of the chains get hold repair too.
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# tree before repair
report_clock_skew -setup -digits 1
report_clock_latency -digits 1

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
