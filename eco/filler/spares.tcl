# master, place and connections of every spare cell
proc spare_state {block} {
  set state {}
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
      continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus] $pins]
  }
  return $state
}

# The ECO must leave the spares as the base has them, for a later fix.
proc check_spares {block before step} {
  set after [spare_state $block]
  set changed {}
  dict for {name entry} $before {
    if {![dict exists $after $name] || [dict get $after $name] ne $entry} {
      lappend changed $name
    }
  }
  if {[llength $changed] > 0 || [dict size $after] != [dict size $before]} {
    error "eco: spare cells changed $step: [lrange $changed 0 4], [dict size $before] before, [dict size $after] after"
  }
  puts "eco: [dict size $before] spare cells unchanged $step"
}
