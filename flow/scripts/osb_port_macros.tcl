set block [ord::get_db_block]
set width [expr {[[$block getDieArea] xMax] / double([$block getDbUnitsPerMicron])}]
set height [expr {[[$block getDieArea] yMax] / double([$block getDbUnitsPerMicron])}]

# macro row
# class maps in the west pair, symbol buffers in the two east pairs next to
# the drain, and in each pair the R0 macro faces west and the MY macro east
set class_maps {}
set symbol_buffers {}
foreach cell [get_cells -hierarchical -filter "ref_name == fakeram_256x128"] {
  set name [[sta::sta_to_db_inst $cell] getName]
  if {[regexp {class|cmap} $name]} {
    lappend class_maps $name
  } else {
    lappend symbol_buffers $name
  }
}
set class_maps [lsort $class_maps]
set symbol_buffers [lsort $symbol_buffers]
if {[llength $class_maps] != 2 || [llength $symbol_buffers] != 4} {
  error "expected 2 class-map and 4 symbol-buffer macros, found [llength $class_maps] and [llength $symbol_buffers]"
}

set macro_width [expr {[[[$block findInst [lindex $class_maps 0]] getMaster] getWidth] / double([$block getDbUnitsPerMicron])}]

# The two inner pin channels each face the pins of two macros and the end
# channels those of one, so the inner ones take twice the width.
set end_channel [expr {($width - 6 * $macro_width) / 6}]
set inner_channel [expr {2 * $end_channel}]
set pair_pitch [expr {2 * $macro_width + $inner_channel}]
set position 0
foreach macro [concat $class_maps $symbol_buffers] {
  set pair [expr {$position / 2}]
  set x [expr {$end_channel + $pair * $pair_pitch}]
  if {$position % 2 == 0} {
    place_macro -macro_name $macro -location [list $x 0] -orientation R0
  } else {
    place_macro -macro_name $macro -location [list [expr {$x + $macro_width}] 0] -orientation MY
  }
  incr position
}

# profile zones
# above the east class map, flush with the north edge, pins east towards the
# builder logic
set zone [get_cells -hierarchical -filter "ref_name == fakeram_256x64"]
if {[llength $zone] != 1} {
  error "expected one profile-zone macro, found [llength $zone]"
}
set zone [sta::sta_to_db_inst $zone]
set zone_height [expr {[[$zone getMaster] getHeight] / double([$block getDbUnitsPerMicron])}]
place_macro -macro_name [$zone getName] -location [list [expr {$end_channel + $macro_width}] [expr {$height - $zone_height}]] -orientation MY

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
