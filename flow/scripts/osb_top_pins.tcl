source [file join [file dirname [info script]] pin_sides.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set height [expr {[[$block getDieArea] yMax] / double($dbu)}]
set edge $::env(TOP_EDGE_CHANNEL)
set north_south $::env(TOP_NORTH_SOUTH_CHANNEL)
set port_width $::env(PORT_WIDTH)
set port_height $::env(PORT_HEIGHT)
set top_region [expr {$height - $north_south - $port_height}]

# codeword stream, west
# Each pin is then moved to the middle of its row. On a row boundary its M4
# end came within the end-of-line spacing of the via stacks that join the
# rails to the first M5 strap, 0.24 um from the edge.
set row 0.27
place_side west [ports_in_order cw_*] [list [list $top_region [expr {$height - 1.0}]]] M4
foreach name [ports_in_order cw_*] {
  set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set y [expr {(floor($y / $row) + 0.5) * $row}]
  place_pin -pin_name $name -layer M4 -location [list 0 $y] \
    -pin_size [list [expr {([$box xMax] - [$box xMin]) / double($dbu)}] [expr {([$box yMax] - [$box yMin]) / double($dbu)}]] \
    -force_to_die_boundary
}

# port streams, east, port 0 northmost
# they span the inner halves of u_port0 and u_port3, where the partitions'
# own streams leave, and the channel between the rows
set east_low [expr {$north_south + $port_height / 2}]
set east_high [expr {$height - $north_south - $port_height / 2}]
set streams {}
foreach port {0 1 2 3} {
  lappend streams {*}[ports_in_order tx${port}_*]
}
place_side east $streams [list [list $east_low $east_high]] M4

# axi4-lite, plc, strobe, clocks and resets, south
# Only the width of the channel between u_port1 and u_port2 takes them,
# because the south-row partitions close M2 to M6 and the south channel is
# too narrow to carry wires along the edge to it.
set channel_west [expr {$edge + $port_width + 0.5}]
set channel_east [expr {$edge + $port_width + $::env(TOP_PORT_CHANNEL) - 0.5}]

# The pins stand 0.2 um clear of the grid's M5 strap pairs (0.312 um wide,
# every 5.4 um from 0.3 um, as osb_top_pdn.tcl draws them), which must reach
# the rails of the short rows at the foot of the channel.
proc clear_of_straps {low high} {
  set spans {}
  for {set strap 0.3} {$strap < $high} {set strap [expr {$strap + 5.4}]} {
    if {$strap + 0.512 < $low} {
      continue
    }
    if {$strap - 0.2 > $low} {
      lappend spans [list $low [expr {$strap - 0.2}]]
    }
    set low [expr {$strap + 0.512}]
  }
  if {$high > $low} {
    lappend spans [list $low $high]
  }
  return $spans
}

set south [ports_in_order {clk axi_clk rst_n axi_rst_n plc_* sym_strobe s_axi_*}]
place_side south $south [clear_of_straps $channel_west $channel_east] M5

# scan and test, north
# Each partition's scan ports stand on the north edge right above its own
# scan pins, which face the channel between the rows, so that their wires
# cross u_port0 on M7 or the top region without a detour. Spread over the
# whole edge, u_port0's ports had stood at the far west end, 390 um from its
# pins. Groups that fall on the same place are moved west of each other. The
# top's own chain ends, scan_en and test_mode take the west end.
set pin_pitch 1.0
set groups {}
foreach partition {u_port0 u_port1 u_port2 u_port3} {
  set names {}
  set total 0.0
  foreach iterm [[$block findInst $partition] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match scan_* [[$iterm getMTerm] getName]]} {
      continue
    }
    set box [$iterm getBBox]
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
      set total [expr {$total + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
  if {[llength $names] > 0} {
    lappend groups [list [expr {$total / [llength $names]}] $names]
  }
}

proc span_length {spans} {
  set length 0.0
  foreach span $spans {
    set length [expr {$length + [lindex $span 1] - [lindex $span 0]}]
  }
  return $length
}

set partition_scan {}
set west_limit [expr {$width - 1.0}]
foreach group [lsort -real -decreasing -index 0 $groups] {
  lassign $group centre names
  set length [expr {[llength $names] * $pin_pitch}]
  set high [expr {min($centre + $length / 2, $west_limit - 1.0)}]
  set low [expr {$high - $length}]
  while {[span_length [clear_of_straps $low $high]] < $length} {
    set low [expr {$low - 0.5}]
  }
  set group_spans [clear_of_straps $low $high]
  place_side north [ports_in_order $names] $group_spans M5
  set west_limit $low
  lappend partition_scan {*}$names
}

set own {}
foreach name [ports_in_order {scan_* test_mode}] {
  if {$name ni $partition_scan} {
    lappend own $name
  }
}
set high [expr {1.0 + [llength $own] * $pin_pitch}]
while {[span_length [clear_of_straps 1.0 $high]] < [llength $own] * $pin_pitch} {
  set high [expr {$high + 0.5}]
}
place_side north $own [clear_of_straps 1.0 $high] M5
