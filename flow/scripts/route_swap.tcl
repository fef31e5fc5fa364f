# slack left short by detailed routing
# Detailed routing takes a few ps back from the repair's margins on the pin
# registers, whose setup budget and hold both bind. Cells on the paths that
# end short of ROUTE_HOLD_MARGIN in hold are moved to the next slower
# threshold voltage, and then cells on the paths that end short of
# ROUTE_SETUP_MARGIN in setup to the next faster one. The footprint and pins
# stay, so no wire changes. A swap stays only if it gains at its endpoint and
# the other check keeps its margin there and in the whole block, or what it
# had if that was less. With ROUTE_SDC set, the constraints are read again on
# the routed tree, so that port budgets count from the registers' final mean.
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set parasitics $::env(RESULTS_DIR)/5_2_route_swap.spef
write_spef $parasitics
foreach corner [sta::corners] {
  read_spef -corner [$corner name] $parasitics
}
if {[info exists ::env(ROUTE_SDC)]} {
  set ::clock_tree_built 1
  source $::env(ROUTE_SDC)
  set_propagated_clock [all_clocks]
  unset_case_analysis [get_ports scan_en]
}

set setup_target $::env(ROUTE_SETUP_MARGIN)
set hold_target $::env(ROUTE_HOLD_MARGIN)
set faster {R L L SL}
set slower {SL L L R}
set block [ord::get_db_block]
set swaps 0

proc worst_hold {} {
  return [sta::worst_slack_cmd min]
}

proc worst_setup {} {
  return [sta::worst_slack_cmd max]
}

# the logic cells that drive a path's points, with their masters
proc path_cells {path} {
  set cells {}
  set block [ord::get_db_block]
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set inst [$pin instance]
    if {$inst eq "NULL" || [get_property $pin direction] ne "output"} {
      continue
    }
    set name [get_full_name $inst]
    set db_inst [$block findInst $name]
    if {$db_inst eq "NULL" || [$db_inst isDoNotTouch] || [[$db_inst getMaster] isSequential]
        || [string match clkbuf* $name] || [[$db_inst getMaster] getType] ne "CORE"} {
      continue
    }
    lappend cells $name [[$db_inst getMaster] getName]
  }
  return $cells
}

report_worst_slack -max -digits 2
report_worst_slack -min -digits 2

# hold first, at any corner
for {set round 0} {$round < 4} {incr round} {
  set paths [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
    -slack_max $hold_target -sort_by_slack]
  if {[llength $paths] == 0} {
    break
  }
  foreach path $paths {
    set endpoint [get_property $path endpoint]
    foreach {name master} [path_cells $path] {
      if {[get_property $endpoint slack_min] >= $hold_target} {
        break
      }
      if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> stem vt]} {
        continue
      }
      set next $stem[dict get $slower $vt]
      if {[[ord::get_db] findMaster $next] eq "NULL"} {
        continue
      }
      set hold_before [get_property $endpoint slack_min]
      set setup_before [get_property $endpoint slack_max]
      set worst_before [worst_setup]
      replace_cell $name $next
      set hold_after [get_property $endpoint slack_min]
      set setup_after [get_property $endpoint slack_max]
      set worst_after [worst_setup]
      if {$hold_after > $hold_before && $setup_after >= min($setup_target, $setup_before)
          && $worst_after >= min($setup_target, $worst_before)} {
        incr swaps
        puts "swap $name $master to $next: hold [format %.2f $hold_before] to [format %.2f $hold_after],\
          setup [format %.2f $setup_before] to [format %.2f $setup_after]"
      } else {
        replace_cell $name $master
      }
    }
  }
}

# then setup, at the slow corner
for {set round 0} {$round < 4} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
    -slack_max $setup_target -sort_by_slack]
  if {[llength $paths] == 0} {
    break
  }
  foreach path $paths {
    set endpoint [get_property $path endpoint]
    foreach {name master} [path_cells $path] {
      if {[get_property $endpoint slack_max] >= $setup_target} {
        break
      }
      if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem vt]} {
        continue
      }
      set next $stem[dict get $faster $vt]
      if {[[ord::get_db] findMaster $next] eq "NULL"} {
        continue
      }
      set setup_before [get_property $endpoint slack_max]
      set hold_before [get_property $endpoint slack_min]
      set worst_before [worst_hold]
      replace_cell $name $next
      set setup_after [get_property $endpoint slack_max]
      set hold_after [get_property $endpoint slack_min]
      set worst_after [worst_hold]
      if {$setup_after > $setup_before && $hold_after >= min($hold_target, $hold_before)
          && $worst_after >= min($hold_target, $worst_before)} {
        incr swaps
        puts "swap $name $master to $next: setup [format %.2f $setup_before] to [format %.2f $setup_after],\
          hold [format %.2f $hold_before] to [format %.2f $hold_after]"
      } else {
        replace_cell $name $master
      }
    }
  }
}
puts "threshold swaps after routing: $swaps"
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
