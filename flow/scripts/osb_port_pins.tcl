source [file join [file dirname [info script]] pin_sides.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set height [expr {[[$block getDieArea] yMax] / double($dbu)}]

# west and east pins stay level with the strip above the macro row, where
# their registers stand, and leave the pin channels to the memories' buffers
set strip_bottom 0.0
foreach cell [get_cells -hierarchical -filter "ref_name == fakeram_256x128"] {
  set box [[sta::sta_to_db_inst $cell] getBBox]
  set strip_bottom [expr {max($strip_bottom, [$box yMax] / double($dbu) + 1.0)}]
}
set strip [list [list $strip_bottom [expr {$height - 1.0}]]]

# fetch, west
place_side west [ports_in_order fetch_*] $strip M4

# The first M5 strap stands 0.24 um inside the west edge, where these pins
# end, and drops a via stack to every VSS rail (every 0.54 um). A pin that
# lands within 0.075 um of such a via breaks the M4 corner and end-of-line
# spacing, so it moves by whole tracks until it is two tracks clear.
set track 0.048
foreach name [ports_in_order fetch_*] {
  set box [lindex [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBoxes] 0]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  foreach shift {0 1 -1 2 -2 3 -3} {
    set moved [expr {$y + $shift * $track}]
    set offset [expr {fmod($moved, 0.54)}]
    if {min($offset, 0.54 - $offset) >= 2 * $track - 0.001} {
      break
    }
  }
  if {$shift != 0} {
    place_pin -pin_name $name -layer M4 -location [list 0 $moved] -pin_size {0.24 0.024} -force_to_die_boundary
    puts [format "west pin %s moved %+d tracks, clear of the strap's vias" $name $shift]
  }
}

# port stream, east
place_side east [ports_in_order tx_*] $strip M4

# configuration, plc and control, north
# clk stands alone at the centre, and no pin stands over the zone macro
set centre [expr {$width / 2}]
set zone [sta::sta_to_db_inst [get_cells -hierarchical -filter "ref_name == fakeram_256x64"]]
set zone_west [expr {[[$zone getBBox] xMin] / double($dbu) - 1.0}]
set zone_east [expr {[[$zone getBBox] xMax] / double($dbu) + 1.0}]
set north_spans [list [list 1.0 $zone_west] [list $zone_east [expr {$centre - 1.0}]] \
  [list [expr {$centre + 1.0}] [expr {$width - 1.0}]]]
set north [lsearch -all -inline -not -exact [ports_in_order *] clk]
set north [lsearch -all -inline -not -glob $north fetch_*]
set north [lsearch -all -inline -not -glob $north tx_*]
place_side north $north $north_spans M5
place_pin -pin_name clk -layer M5 -location [list $centre $height] -pin_size {0.024 0.24} -force_to_die_boundary
