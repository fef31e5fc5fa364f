set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set height [expr {[[$block getDieArea] yMax] / double($dbu)}]
set edge $::env(TOP_EDGE_CHANNEL)
set between $::env(TOP_PORT_CHANNEL)
set north_south $::env(TOP_NORTH_SOUTH_CHANNEL)

# partitions
# u_port0 is mirrored so that every partition's north side faces the channel
# between the rows
set partitions {}
foreach cell [get_cells -filter "ref_name == osb_port"] {
  dict set partitions [get_full_name $cell] [sta::sta_to_db_inst $cell]
}
if {[lsort [dict keys $partitions]] ne {u_port0 u_port1 u_port2 u_port3}} {
  error "expected partitions u_port0 to u_port3, found [dict keys $partitions]"
}
set port_width [expr {[[[dict get $partitions u_port0] getMaster] getWidth] / double($dbu)}]
set port_height [expr {[[[dict get $partitions u_port0] getMaster] getHeight] / double($dbu)}]

# place_macro snaps each partition to the routing tracks, so the rows are
# aimed half a track away from the channel between them to keep it within 12 um
set half_track 0.024
foreach index {1 2 3} {
  set x [expr {$edge + ($index - 1) * ($port_width + $between)}]
  place_macro -macro_name u_port$index -location [list $x [expr {$north_south + $half_track}]] -orientation R0
}
set north_row [expr {$height - $north_south - $port_height}]
place_macro -macro_name u_port0 -location [list [expr {$width - $edge - $port_width}] [expr {$north_row - $half_track}]] -orientation MX

# codeword queues
# two back-to-back columns at the west edge of the top region, facing the
# codeword pins and the fetch arbiters
set queues {}
set plc_queue {}
foreach cell [get_cells -hierarchical -filter "ref_name == fakeram_256x64"] {
  set name [[sta::sta_to_db_inst $cell] getName]
  if {[regexp {plc} $name]} {
    lappend plc_queue $name
  } else {
    lappend queues $name
  }
}
set queues [lsort $queues]
if {[llength $queues] != 4 || [llength $plc_queue] != 1} {
  error "expected 4 codeword queues and 1 plc queue, found [llength $queues] and [llength $plc_queue]"
}
set queue_master [[$block findInst [lindex $queues 0]] getMaster]
set queue_width [expr {[$queue_master getWidth] / double($dbu)}]
set queue_height [expr {[$queue_master getHeight] / double($dbu)}]
set top_region $north_row

# The pins at the ends of a column stand within 0.05 um of the macro's edge,
# so the two queues of a column are kept four rows apart. Abutted, the wire
# to the upper end pin of the lower queue ran into the queue above it.
set queue_gap [expr {4 * 0.27}]
set index 0
foreach queue $queues {
  set y [expr {$top_region + ($index / 2) * ($queue_height + $queue_gap)}]
  if {$index % 2 == 0} {
    place_macro -macro_name $queue -location [list $edge $y] -orientation R0
  } else {
    place_macro -macro_name $queue -location [list [expr {$edge + $queue_width}] $y] -orientation MY
  }
  incr index
}

# plc queue
set x [expr {$width - $edge - $port_width - $between - $queue_width}]
place_macro -macro_name [lindex $plc_queue 0] -location [list $x $top_region] -orientation R0

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# mouth of the channel between u_port0 and u_port3
# Both sides of this channel are partitions, which close M2 to M6, so all of
# its wires run inside it. The slices of the streams of u_port1 and u_port2
# gathered at its west end and took the tracks of the wires passing there,
# so cells are held to 40% over its first 24 um. A cap over the whole
# channel left no room for the repeaters of the streams to the east pins.
set channel_low [expr {$north_south + $port_height}]
set channel_high [expr {$north_row - 0.05}]
set channel_west [expr {$width - $edge - $port_width}]
create_blockage -region [list $channel_west $channel_low [expr {$channel_west + 24.0}] $channel_high] -max_density 40

# keep-out
set half [expr {$::env(KEEPOUT_SIZE) / 2.0}]
set centre_x [expr {$::env(KEEPOUT_FROM_WEST) * $width}]
set centre_y [expr {$height - $::env(KEEPOUT_FROM_NORTH) * $height}]
set keepout [list [expr {$centre_x - $half}] [expr {$centre_y - $half}] [expr {$centre_x + $half}] [expr {$centre_y + $half}]]
create_blockage -region $keepout
lassign [lmap value $keepout {expr {round($value * $dbu)}}] x1 y1 x2 y2
foreach layer {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2
}
