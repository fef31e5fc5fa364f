set_thread_count $::env(ECO_THREADS)

# timing corners, setup at the slow one and hold at the fast one
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_ODB)

# The port budgets count from the registers' mean clock arrival, which the
# SDC reads from the built tree. scan_en stays free, as in the flow, so that
# the new chain links get hold repair too.
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
source $::env(ECO_RC)
set_dont_use $::env(ECO_DONT_USE)

set block [ord::get_db_block]
set db [ord::get_db]
source [file join [file dirname [info script]] spares.tcl]
set spares [spare_state $block]

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    error "net $name not in the database"
  }
  return $net
}

proc loop_paths {title} {
  if {[llength [get_pins -quiet -hierarchical u_builder.u_bit_extractor.mode*/D]] == 0} {
    return
  }
  puts "loop paths $title"
  report_checks -path_delay max -corner slow -through [get_pins -hierarchical u_builder.u_bit_extractor.mode*/D] \
    -group_path_count 3 -format end
  report_checks -path_delay max -corner slow -to [get_pins -hierarchical u_builder.u_bit_extractor.mode*/D] \
    -fields {fanout cap slew} -digits 1
  report_checks -path_delay max -corner slow -to [get_pins -hierarchical u_builder.u_bit_extractor.remaining*/D] \
    -group_path_count 3 -format end
  report_checks -path_delay max -corner slow -to [get_pins -hierarchical u_builder.u_bit_extractor.fill*/D] \
    -group_path_count 3 -format end
}

proc worst_paths {} {
  report_checks -path_delay max -corner slow -group_path_count 5 -format end
  report_checks -path_delay min -corner fast -group_path_count 5 -format end
  report_tns -digits 1
}

# the routed base, timed on its own extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_RCX)
write_spef $::env(ECO_SPEF)
read_spef $::env(ECO_SPEF)
loop_paths "of the routed base"
worst_paths
estimate_parasitics -placement
loop_paths "of the routed base, placement estimate"

# base cells and their places
set base_cells {}
foreach inst [$block getInsts] {
  if {[string match {FILLER*} [[$inst getMaster] getName]] || [string match {DECAP*} [[$inst getMaster] getName]]} {
    continue
  }
  dict set base_cells [$inst getName] [list [$inst getPlacementStatus] [$inst getLocation] [[$inst getMaster] getName]]
}
set base_nets {}
foreach net [$block getNets] {
  dict set base_nets [$net getName] 1
}

remove_fillers

# patch
set touched {}
set added {}
set removed 0
set renamed 0
set stream [open $::env(ECO_PATCH)]
while {[gets $stream line] >= 0} {
  set words [split $line " "]
  switch -- [lindex $words 0] {
    inst -
    flop {
      lassign $words kind name master
      set cell_master [$db findMaster $master]
      if {$cell_master eq "NULL"} {
        error "no master $master"
      }
      set inst [odb::dbInst_create $block $cell_master [string map {[ \\[ ] \\]} $name]]
      lappend added $inst
    }
    net {
      odb::dbNet_create $block [lindex $words 1]
    }
    connect {
      lassign $words kind name pin net_name
      set iterm [[find_inst $name] findITerm $pin]
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        dict set touched [$old getName] 1
        $iterm disconnect
      }
      set net [find_net $net_name]
      $iterm connect $net
      dict set touched [$net getName] 1
    }
    port {
      lassign $words kind name net_name
      set bterm [$block findBTerm $name]
      dict set touched [[$bterm getNet] getName] 1
      $bterm disconnect
      $bterm connect [find_net $net_name]
      dict set touched $net_name 1
    }
    rename {
      set inst [find_inst [lindex $words 1]]
      set old [$inst getName]
      set new [string map {[ \\[ ] \\]} [lindex $words 2]]
      $inst rename $new
      dict set base_cells $new [dict get $base_cells $old]
      dict unset base_cells $old
      incr renamed
    }
    remove {
      set inst [find_inst [lindex $words 1]]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set touched [$net getName] 1
        }
      }
      odb::dbInst_destroy $inst
      incr removed
    }
    default {
      error "unknown patch line: $line"
    }
  }
}
close $stream

# nets that the sweep emptied
set emptied 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $name
    odb::dbNet_destroy $net
    incr emptied
  }
}
puts "eco: [llength $added] cells added, $removed removed, $renamed registers renamed, $emptied nets emptied"

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# first places, pulled to the placed cells on their nets
# The new cells sit at the mean of their placed neighbours, in a few rounds
# so that cells that only meet other new cells follow them.
set placed_at {}
for {set round 0} {$round < 40} {incr round} {
  foreach inst $added {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      if {[llength [$net getITerms]] > 24 && $round < 20} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[dict exists $placed_at $neighbour]} {
          lassign [dict get $placed_at $neighbour] x y
        } elseif {[$neighbour isPlaced]} {
          lassign [$neighbour getLocation] x y
        } else {
          continue
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set sum_x [expr {$sum_x + [$box xMin]}]
        set sum_y [expr {$sum_y + [$box yMin]}]
        incr count
      }
    }
    if {$count > 0} {
      dict set placed_at $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach inst $added {
  if {![dict exists $placed_at $inst]} {
    error "no placed neighbour for [$inst getName]"
  }
  $inst setLocation {*}[dict get $placed_at $inst]
  $inst setPlacementStatus PLACED
}

# base cells held while the new ones are legalized
proc moved_cells {step} {
  set count 0
  dict for {name entry} $::base_cells {
    set inst [$::block findInst $name]
    if {$inst ne "NULL" && [$inst getLocation] ne [lindex $entry 1]} {
      incr count
    }
  }
  puts "eco: $count base cells off their places after $step"
}

proc hold_base {} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::base_cells $name] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}

proc release_base {} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::base_cells $name] && [lindex [dict get $::base_cells $name] 0] eq "PLACED"} {
      $inst setPlacementStatus PLACED
    }
  }
}

hold_base
detailed_placement
release_base

# scan: each new flop takes the clock leaf and enable of the nearest base
# flop on the plain clock, and enters its chain just ahead of it
set chain_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [dict exists $base_cells [$inst getName]]
      && ![string match spare_* [$inst getName]]
      && [string match clknet_leaf_*_clk [[[$inst findITerm CLK] getNet] getName]]} {
    lappend chain_flops [list $inst {*}[$inst getLocation]]
  }
}
foreach inst $added {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set nearest ""
  set best 1e30
  foreach entry $chain_flops {
    lassign $entry flop flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $flop
    }
  }
  [$inst findITerm CLK] connect [[$nearest findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$nearest findITerm SE] getNet]
  set scan_in [$nearest findITerm SI]
  set previous [$scan_in getNet]
  $scan_in disconnect
  [$inst findITerm SI] connect $previous
  $scan_in connect [[$inst findITerm QN] getNet]
  foreach net [list $previous [[$inst findITerm QN] getNet] [[$inst findITerm CLK] getNet] [[$inst findITerm SE] getNet]] {
    dict set touched [$net getName] 1
  }
  puts "eco scan: [$inst getName] ahead of [$nearest getName], [format %.1f [expr {$best / 1000.0}]] um"
}

# repair of the new logic only
# Every base cell and net stays as it is routed, so repair can only size
# and buffer what the patch brought in.
estimate_parasitics -placement
set held_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $base_cells [$inst getName]]} {
    lappend held_cells [$inst getName]
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
    lappend held_nets [$net getName]
  }
}
set_dont_touch [get_cells $held_cells]
set_dont_touch [get_nets $held_nets]
hold_base
repair_design
moved_cells repair_design
repair_timing -setup -verbose
moved_cells "setup repair"
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
moved_cells "hold repair"
unset_dont_touch [get_cells $held_cells]
unset_dont_touch [get_nets $held_nets]
detailed_placement
release_base
check_placement -verbose

# cells and nets that the edit brought in or changed
set moved {}
set resized {}
set lost 0
dict for {name entry} $base_cells {
  if {[$block findInst $name] eq "NULL"} {
    incr lost
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_cells $name]} {
    continue
  }
  lassign [dict get $base_cells $name] status location master
  if {[$inst getLocation] ne $location} {
    lappend moved $name
  }
  if {[[$inst getMaster] getName] ne $master} {
    lappend resized $name
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $base_nets $name]} {
    dict set touched $name 1
  }
}
set added_count 0
foreach inst [$block getInsts] {
  if {![dict exists $base_cells [$inst getName]]} {
    incr added_count
  }
}
puts "eco: $added_count cells added in all, $lost base cells gone, [llength $moved] moved, [llength $resized] resized"
foreach name $moved {
  puts "eco moved: $name"
}

set stream [open $::env(ECO_CELLS) w]
foreach inst [$block getInsts] {
  if {![dict exists $base_cells [$inst getName]]} {
    puts $stream [$inst getName]
  }
}
close $stream

set stream [open $::env(ECO_NETS) w]
foreach name [lsort [dict keys $touched]] {
  if {[$block findNet $name] ne "NULL"} {
    puts $stream $name
  }
}
close $stream

check_spares $block $spares "by the edit"

estimate_parasitics -placement
loop_paths "after the edit, placement estimate"
worst_paths
write_db $::env(ECO_OUT)
