# spans are {low high} in um along the side, and west and east sides fill
# from north to south
proc place_side {side names spans layer} {
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set width [expr {[[$block getDieArea] xMax] / double($dbu)}]
  set height [expr {[[$block getDieArea] yMax] / double($dbu)}]
  set pin_width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($dbu)}]
  set pin_length [expr {10 * $pin_width}]

  set spans [lsort -real -index 0 $spans]
  if {$side in {west east}} {
    set spans [lreverse $spans]
  }
  set total 0.0
  foreach span $spans {
    set total [expr {$total + [lindex $span 1] - [lindex $span 0]}]
  }
  set step [expr {$total / $count}]

  set index 0
  foreach name $names {
    set along [expr {($index + 0.5) * $step}]
    foreach span $spans {
      lassign $span low high
      if {$along <= $high - $low} {
        break
      }
      set along [expr {$along - ($high - $low)}]
    }
    if {$side in {west east}} {
      set position [expr {$high - $along}]
    } else {
      set position [expr {$low + $along}]
    }
    switch $side {
      west  { set location [list 0 $position] ; set size [list $pin_length $pin_width] }
      east  { set location [list $width $position] ; set size [list $pin_length $pin_width] }
      north { set location [list $position $height] ; set size [list $pin_width $pin_length] }
      south { set location [list $position 0] ; set size [list $pin_width $pin_length] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# port list order, bus bits from bit 0 up
proc ports_in_order {patterns} {
  set groups {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    set base $name
    set bit 0
    regexp {^(.*)\[([0-9]+)\]$} $name -> base bit
    dict lappend groups $base [list $bit $name]
  }
  set names {}
  dict for {base bits} $groups {
    foreach entry [lsort -integer -index 0 $bits] {
      lappend names [lindex $entry 1]
    }
  }
  return $names
}
