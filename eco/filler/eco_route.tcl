set_thread_count $::env(ECO_THREADS)

define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_ODB)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(ECO_RC)
set_dont_use $::env(ECO_DONT_USE)

set block [ord::get_db_block]
source [file join [file dirname [info script]] spares.tcl]
set spares [spare_state $block]

# layers as in the flow
set_global_routing_layer_adjustment $::env(ECO_MIN_LAYER)-$::env(ECO_MAX_LAYER) 0.25
set_routing_layers -clock $::env(ECO_MIN_CLOCK_LAYER)-$::env(ECO_MAX_LAYER)
set_routing_layers -signal $::env(ECO_MIN_LAYER)-$::env(ECO_MAX_LAYER)

# changed nets lose their wires and are marked for the incremental route
# A pin taken off and put back marks a net whose wires never existed, such
# as a new one, for the router's session.
global_route -start_incremental
set changed {}
set stream [open $::env(ECO_NETS)]
while {[gets $stream name] >= 0} {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set changed $name $net
  }
}
close $stream

# nets without wires that the edit file does not name, such as repair buffers
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    dict set changed [$net getName] $net
  }
}

dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    $iterm disconnect
    $iterm connect $net
  }
}
puts "eco route: [dict size $changed] nets to route again"
global_route -end_incremental -congestion_report_file $::env(ECO_REPORTS)/congestion.rpt

detailed_route -output_drc $::env(ECO_REPORTS)/route_drc.rpt -droute_end_iter 64 -verbose 1

# repair of the new logic on extracted wires
# Base cells are locked and untouched, and so are the nets that the edit
# left alone, so only new cells and the nets they load can change. Hold on
# the new chain links needs scan_en free, as in the flow.
set added {}
set stream [open $::env(ECO_CELLS)]
while {[gets $stream name] >= 0} {
  dict set added $name 1
}
close $stream
set held_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $added $name]} {
    lappend held_cells $name
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $changed [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
    lappend held_nets [$net getName]
  }
}
set_dont_touch [get_cells $held_cells]
set_dont_touch [get_nets $held_nets]
unset_case_analysis [get_ports scan_en]

proc net_pins {} {
  set pins {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_RCX)
write_spef $::env(ECO_SPEF)
read_spef $::env(ECO_SPEF)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set before [net_pins]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
detailed_placement
set repaired 0
dict for {name pins} [net_pins] {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
    continue
  }
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr repaired
}
puts "eco route: $repaired nets changed by the repair"
global_route -end_incremental
detailed_route -output_drc $::env(ECO_REPORTS)/repair_drc.rpt -droute_end_iter 64 -verbose 1

unset_dont_touch [get_cells $held_cells]
unset_dont_touch [get_nets $held_nets]
foreach inst [$block getInsts] {
  if {![dict exists $added [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# fill and supplies
filler_placement $::env(ECO_FILL_CELLS)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose
check_spares $block $spares "by routing"

write_db $::env(ECO_OUT)
