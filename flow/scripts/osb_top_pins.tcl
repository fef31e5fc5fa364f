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
# In port order, at a pitch of 0.6 um clear of the grid's M5 strap pairs,
# centred midway between the westmost and the eastmost partition's scan
# pins. The port order runs u_port0 (north-east) to u_port3 (south-east)
# twice, once for the inputs and once for the outputs, so no ordered
# placement comes nearer to every partition than that midpoint. Spread over
# the whole edge, scan_in[0] stood 390 um west of its pin on u_port0, and
# the path missed setup by 76 ps after the tree.
set scan_ports [ports_in_order {scan_* test_mode}]
set scan_pitch 0.6
set pin_centres {}
foreach partition {u_port0 u_port1 u_port2 u_port3} {
  set total 0.0
  set count 0
  foreach iterm [[$block findInst $partition] getITerms] {
    if {[string match scan_* [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      set total [expr {$total + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      incr count
    }
  }
  if {$count == 0} {
    error "osb_top_pins: $partition has no scan pins"
  }
  lappend pin_centres [expr {$total / $count}]
}
set centre [expr {([tcl::mathfunc::min {*}$pin_centres] + [tcl::mathfunc::max {*}$pin_centres]) / 2.0}]

proc span_length {spans} {
  set length 0.0
  foreach span $spans {
    set length [expr {$length + [lindex $span 1] - [lindex $span 0]}]
  }
  return $length
}
set needed [expr {[llength $scan_ports] * $scan_pitch}]
set half [expr {$needed / 2.0}]
while {[span_length [clear_of_straps [expr {$centre - $half}] [expr {$centre + $half}]]] < $needed} {
  set half [expr {$half + 0.5}]
}
if {$centre - $half < 1.0 || $centre + $half > $width - 1.0} {
  error "osb_top_pins: the scan ports do not fit around $centre um"
}
puts "scan and test ports: [llength $scan_ports] from [format %.1f [expr {$centre - $half}]] to [format %.1f [expr {$centre + $half}]] um"
place_side north $scan_ports [clear_of_straps [expr {$centre - $half}] [expr {$centre + $half}]] M5
