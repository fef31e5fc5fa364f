set block [ord::get_db_block]
set db [ord::get_db]

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  # flops with an asynchronous clear are the reset synchronizers' first
  # stages, which have no scan twin and stay out of the chains
  if {![regexp {^DFF([HL])Q(N?)x([0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> edge inverted drive flavour]} {
    if {[regexp {^DFFASRHQN} $master_name]} {
      lappend kept [$inst getName]
    }
    continue
  }
  if {$inverted ne "N"} {
    error "[$inst getName] is a $master_name, which has no scan twin: keep it out of synthesis"
  }
  if {$edge ne "H"} {
    error "[$inst getName] is a falling-edge $master_name, which the chains have no lockup latch for"
  }
  set twin [$db findMaster SDF${edge}x${drive}_$flavour]
  if {$twin eq "NULL"} {
    error "no scan twin SDF${edge}x${drive}_$flavour for [$inst getName]"
  }

  # the scan flop takes over the name, so equivalence still pairs the registers
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  $inst rename "${name}_plain"
  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  if {[$inst isPlaced]} {
    $scan setOrient [$inst getOrient]
    $scan setLocation {*}[$inst getLocation]
    $scan setPlacementStatus PLACED
  }
  odb::dbInst_destroy $inst
  incr swapped
}

puts "scan swap: $swapped flops swapped, [llength $kept] flops with asynchronous clear kept out of scan"
foreach name $kept {
  puts "  kept out: $name"
}
