read_db $::env(CHECK_ODB)
if {$::env(CHECK_SDC) ne ""} {
  foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
  }
  read_sdc $::env(CHECK_SDC)
}
set block [ord::get_db_block]

# macros
# the top also mirrors a partition about the x axis
set orientations {R0 MY}
if {[info exists ::env(CHECK_ORIENTATIONS)]} {
  set orientations $::env(CHECK_ORIENTATIONS)
}
set core [$block getCoreArea]
set macros {}
set problems {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni $orientations} {
    lappend problems "$name is turned [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend problems "$name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {[llength $problems] > 0} {
  check_run -note [list macros fail [join [lrange $problems 0 9] "; "]]
} else {
  check_run -note [list macros pass "[llength $macros] macros fixed inside the core"]
}

# supply pins
set open {}
set pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    incr pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open] > 0} {
  check_run -note [list supplies fail "[llength $open] supply pins on no supply net, such as [lrange $open 0 4]"]
} else {
  check_run -note [list supplies pass "$pins supply pins joined"]
}

check_run $::env(CHECK_RUN)
