set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock port behind buffers and clock gates
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      set pin CLK
      if {![string match ICG* [$master getName]]} {
        set pin A
      }
      set input [[$iterm getInst] findITerm $pin]
      if {$input ne "NULL"} {
        set next [$input getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

# scan flops by clock
# Spare flops stay off the chains, so a later fix can use one without
# breaking a chain.
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [string match "$::env(SPARE_PREFIX)_*" [$inst getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root eq ""} {
    error "no clock port found for scan flop [$inst getName]"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $root [list $inst $x $y]
}

# free scan ports
# at the top the partitions' chains already use some scan ports, so only
# those that drive nothing yet take new chains
set chain_ports {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$bterm getName]]
    $bterm connect $net
  }
  if {[llength [$net getITerms]] == 0} {
    lappend chain_ports $index
  }
}
set chain_ports [lsort -integer $chain_ports]

# chains per clock
set total_flops 0
dict for {root flops} $domains {
  incr total_flops [llength $flops]
}
set chains_left [llength $chain_ports]
set shares {}
set roots [lsort [dict keys $domains]]
foreach root $roots {
  set count [llength [dict get $domains $root]]
  set share [expr {max(1, int(round(double($count) * [llength $chain_ports] / $total_flops)))}]
  dict set shares $root $share
}
set allotted [tcl::mathop::+ {*}[dict values $shares]]
while {$allotted > [llength $chain_ports]} {
  set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing $shares] 0]
  dict incr shares $largest -1
  incr allotted -1
}
while {$allotted < [llength $chain_ports]} {
  set busiest ""
  set most 0
  foreach root $roots {
    set load [expr {double([llength [dict get $domains $root]]) / [dict get $shares $root]}]
    if {$load > $most} {
      set most $load
      set busiest $root
    }
  }
  dict incr shares $busiest
  incr allotted
}

# serpentine order in bands of ten rows, cut into chains of equal length
set band [expr {int(2.7 * $dbu)}]
set scan_enable [[$block findBTerm scan_en] getNet]
set next_port 0
foreach root $roots {
  set flops [dict get $domains $root]
  set chains [dict get $shares $root]
  set length [expr {int(ceil(double([llength $flops]) / $chains))}]
  if {$length > $::env(SCAN_CHAIN_TARGET)} {
    error "clock $root has [llength $flops] scan flops for $chains chains: $length a chain is over $::env(SCAN_CHAIN_TARGET)"
  }

  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }

  for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lrange $ordered [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    set port [lindex $chain_ports $next_port]
    incr next_port
    set scan_in [[$block findBTerm "scan_in\[$port\]"] getNet]
    set scan_out_term [$block findBTerm "scan_out\[$port\]"]

    # run the chain in the direction that brings its ends nearer its ports
    set in_box [[$block findBTerm "scan_in\[$port\]"] getBBox]
    set out_box [[$block findBTerm "scan_out\[$port\]"] getBBox]
    lassign [[lindex $members 0] getLocation] first_x first_y
    lassign [[lindex $members end] getLocation] last_x last_y
    set forward [expr {hypot($first_x - [$in_box xMin], $first_y - [$in_box yMin]) +
                       hypot($last_x - [$out_box xMin], $last_y - [$out_box yMin])}]
    set backward [expr {hypot($last_x - [$in_box xMin], $last_y - [$in_box yMin]) +
                        hypot($first_x - [$out_box xMin], $first_y - [$out_box yMin])}]
    if {$backward < $forward} {
      set members [lreverse $members]
    }

    # chains invert, since the scan flops have QN only
    set previous $scan_in
    set link 0
    foreach inst $members {
      [$inst findITerm SE] connect $scan_enable
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_link_${port}_$link"]
        $output connect $previous
      }
      incr link
    }

    # scan_out is tied low in the RTL, so it moves to a net of its own driven
    # by a buffer from the last flop, and the tie goes once it drives nothing
    set tied [$scan_out_term getNet]
    foreach iterm [$tied getITerms] {
      if {[$iterm isOutputSignal] && ![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        error "scan_out\[$port\] is driven by [[$iterm getInst] getName], not by a tie cell"
      }
    }
    $scan_out_term disconnect
    set out_net [odb::dbNet_create $block "scan_out_$port"]
    $scan_out_term connect $out_net
    set loads [lmap iterm [$tied getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength [$tied getBTerms]] == 0 && [llength $loads] == 0} {
      foreach iterm [$tied getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tied
    }
    regexp {_ASAP7_75t_[A-Z]+$} [[[lindex $members end] getMaster] getName] flavour
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2$flavour] "scan_out_buffer_$port"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    $buffer setLocation {*}[[lindex $members end] getLocation]
    $buffer setPlacementStatus PLACED
    foreach pg [$buffer getITerms] {
      if {[[$pg getMTerm] getSigType] eq "POWER"} {
        $pg connect [$block findNet VDD]
      } elseif {[[$pg getMTerm] getSigType] eq "GROUND"} {
        $pg connect [$block findNet VSS]
      }
    }

    puts "scan chain $port: clock $root, [llength $members] flops"
  }
}
if {$next_port != [llength $chain_ports]} {
  error "[llength $chain_ports] scan ports but $next_port chains"
}
