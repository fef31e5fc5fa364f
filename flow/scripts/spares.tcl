set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set prefix $::env(SPARE_PREFIX)
set flavour _ASAP7_75t_R

# cell weights
# Each placed cell counts with its area, and a register of a module where
# late fixes tend to land counts SPARE_DENSE_WEIGHT times, so the clusters
# follow the logic and gather where such fixes are likely.
set bin [expr {round($::env(SPARE_BIN) * $dbu)}]
set weights {}
set dense_weights {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed] || [string match "${prefix}*" [$inst getName]]} {
    continue
  }
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  set name [string map {\\ {}} [$inst getName]]
  set dense 0
  if {[string match {*DF*} [$master getName]]} {
    foreach module $::env(SPARE_DENSE_MODULES) {
      if {[string first "${module}." $name] == 0} {
        set dense 1
      }
    }
  }
  lassign [$inst getLocation] x y
  set key [list [expr {$x / $bin}] [expr {$y / $bin}]]
  set weight [expr {$dense ? $area * $::env(SPARE_DENSE_WEIGHT) : $area}]
  if {![dict exists $weights $key]} {
    dict set weights $key 0.0
    dict set dense_weights $key 0.0
  }
  dict set weights $key [expr {[dict get $weights $key] + $weight}]
  dict set dense_weights $key [expr {[dict get $dense_weights $key] + ($dense ? $weight : 0.0)}]
  dict lappend centres $key [list $x $y $weight]
}

# clusters per bin, by largest remainder
set clusters $::env(SPARE_CLUSTERS)
set total [tcl::mathop::+ {*}[dict values $weights]]
set shares {}
set given 0
foreach key [dict keys $weights] {
  set exact [expr {[dict get $weights $key] * $clusters / $total}]
  set whole [expr {int($exact)}]
  dict set shares $key $whole
  incr given $whole
  lappend remainders [list $key [expr {$exact - $whole}]]
}
foreach entry [lsort -real -decreasing -index 1 $remainders] {
  if {$given >= $clusters} {
    break
  }
  dict incr shares [lindex $entry 0]
  incr given
}

# cluster centres
# A bin's clusters stand at the weighted centre of its cells, side by side
# along the row.
set sites {}
foreach key [lsort [dict keys $shares]] {
  set count [dict get $shares $key]
  if {$count == 0} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set sum 0.0
  foreach cell [dict get $centres $key] {
    lassign $cell x y weight
    set sum_x [expr {$sum_x + $x * $weight}]
    set sum_y [expr {$sum_y + $y * $weight}]
    set sum [expr {$sum + $weight}]
  }
  for {set index 0} {$index < $count} {incr index} {
    set shift [expr {round(($index - ($count - 1) / 2.0) * $::env(SPARE_CLUSTER_PITCH) * $dbu)}]
    lappend sites [list [expr {round($sum_x / $sum) + $shift}] [expr {round($sum_y / $sum)}] \
      [expr {[dict get $dense_weights $key] / [dict get $weights $key]}]]
  }
}

# rows and the fixed cells on them
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] $row
}
set row_ys [lsort -integer [dict keys $rows]]
set row_height [[[lindex [dict get $rows [lindex $row_ys 0]] 0] getSite] getHeight]
set site_width [[[lindex [dict get $rows [lindex $row_ys 0]] 0] getSite] getWidth]
set taken {}
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# nearest free place for a cell, searched row by row outwards from the target
proc free_place {row_ys rows taken_name site_width row_height width x y} {
  upvar 1 $taken_name taken
  set nearest_row [expr {round(double($y) / $row_height)}]
  for {set step 0} {$step < 40} {incr step} {
    foreach sign {1 -1} {
      set row_y [expr {($nearest_row + $sign * $step) * $row_height}]
      if {![dict exists $rows $row_y] || ($step == 0 && $sign == -1)} {
        continue
      }
      foreach row [dict get $rows $row_y] {
        set box [$row getBBox]
        set start [expr {[$box xMin] + round(double($x - [$box xMin]) / $site_width) * $site_width}]
        for {set offset 0} {$offset < 400} {incr offset} {
          foreach direction {1 -1} {
            set left [expr {$start + $direction * $offset * $site_width}]
            set right [expr {$left + $width}]
            if {$left < [$box xMin] || $right > [$box xMax]} {
              continue
            }
            set clear 1
            if {![dict exists $taken $row_y]} {
              dict set taken $row_y {}
            }
            foreach span [dict get $taken $row_y] {
              if {$left < [lindex $span 1] && $right > [lindex $span 0]} {
                set clear 0
                break
              }
            }
            if {$clear} {
              dict lappend taken $row_y [list $left $right]
              return [list $left $row_y [$row getOrient]]
            }
          }
        }
      }
    }
  }
  error "no free place for a spare cell near [expr {$x / 1000.0}] [expr {$y / 1000.0}] um"
}

# the flops go to the clusters with the most dense logic around them
set order [lsort -real -decreasing -index 2 $sites]
set flop_sites [lrange $order 0 [expr {$::env(SPARE_FLOP_CLUSTERS) - 1}]]

# clock root of the spare flops
set clock_net [[$block findBTerm $::env(SPARE_CLOCK)] getNet]

# clusters
# Every input is tied low from the cluster's own tie cell, every output is
# open, and every place is fixed. The gates and tie cells are dont_touch,
# while the flops stay free for the tree builder and hang on the clock root.
set db [ord::get_db]
set created {}
set counts {}
set cluster 0
foreach site $sites {
  lassign $site x y
  set cells [list TIELOx1 1 TIEHIx1 1 {*}$::env(SPARE_GATES)]
  if {$site in $flop_sites} {
    lappend cells {*}$::env(SPARE_FLOPS)
  }
  set tie_net [odb::dbNet_create $block "${prefix}_${cluster}_tie"]
  set cursor $x
  foreach {cell count} $cells {
    set master [$db findMaster $cell$flavour]
    if {$master eq "NULL"} {
      error "spare cell $cell$flavour not in the library"
    }
    for {set index 0} {$index < $count} {incr index} {
      set name "${prefix}_${cluster}_[string tolower $cell]_$index"
      set inst [odb::dbInst_create $block $master $name]
      lassign [free_place $row_ys $rows taken $site_width $row_height [$master getWidth] $cursor $y] left bottom orient
      $inst setOrient $orient
      $inst setLocation $left $bottom
      $inst setPlacementStatus FIRM
      set cursor [expr {$left + [$master getWidth]}]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$mterm getName] eq "CLK"} {
          $iterm connect $clock_net
        } elseif {$cell eq "TIELOx1"} {
          $iterm connect $tie_net
        } elseif {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      lappend created [list $name [string match {*DF*} $cell]]
      dict incr counts $cell
    }
  }
  incr cluster
}
global_connect

foreach entry $created {
  lassign $entry name sequential
  if {!$sequential} {
    set_dont_touch [get_cells $name]
  }
}
for {set index 0} {$index < $cluster} {incr index} {
  set_dont_touch [get_nets "${prefix}_${index}_tie"]
}

set area 0.0
foreach entry $created {
  set master [[$block findInst [lindex $entry 0]] getMaster]
  set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}
puts [format "spare cells: %d in %d clusters, %.2f um2, %s" [llength $created] $cluster $area $counts]
