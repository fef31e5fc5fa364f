set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# memory clock pins onto the register tree
# Each memory is hung, through a clock buffer of its own, on the trunk net
# where the register tree first branches. A clock pin of 25 fF and its wire
# there load every branch alike. Hung on branch nets instead, the memories
# slowed the branches that carried them by about 100 ps at the slow corner
# after the tree had been balanced, and left the other branch early. The early
# edge gives the memories' inputs their 50 ps of hold with few buffers in the
# pin channels, and the paths into the memories have the setup slack to pay
# for it.
set trunk [[$block findBTerm clk] getNet]
set trunk_driver ""
while 1 {
  set loads {}
  foreach iterm [$trunk getITerms] {
    if {[$iterm isOutputSignal]} {
      set trunk_driver [$iterm getInst]
    } else {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || [[[lindex $loads 0] getInst] findITerm Y] eq "NULL"} {
    break
  }
  set trunk [[[[lindex $loads 0] getInst] findITerm Y] getNet]
}
if {[llength $loads] < 2 || $trunk_driver eq ""} {
  error "no branching net found on the clock tree"
}

lassign [$trunk_driver getLocation] x y
set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
foreach name $::memory_clocks {
  set pin [[$block findInst $name] findITerm clk]
  $pin connect $trunk
  insert_buffer -load_pins [get_pins $name/clk] -buffer_cell BUFx6f_ASAP7_75t_R \
    -location $location -buffer_name memory_clock -net_name memory_clock
  puts "memory $name on [$trunk getName] through [[$pin getNet] getName]"
}

# port buffers
# The chains are stitched after the port buffers go in, so a scan_in that no
# hold buffer took meets its first flop directly. Every input that reaches
# logic gets a buffer, kept through the later repairs.
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$name eq "clk" || $net eq "NULL"} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name port_buffer -net_name port_net
    set buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
    set_dont_touch [get_cells [$buffer getName]]
    puts "port $name buffered by [$buffer getName]"
  }
}

# constraints against the built tree
# The SDC is read again so that the port budgets count from the registers'
# mean clock arrival. scan_en stays free in the flow, so that the chains'
# shift paths get hold repair too.
set ::clock_tree_built 1
source $::env(PORT_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# setup and hold at both corners
repair_timing_helper
detailed_placement
optimize_mirroring
check_placement -verbose

# tree and slack
estimate_parasitics -placement
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
foreach corner $::env(CORNERS) {
  report_checks -path_delay max -corner $corner -group_path_count 3 -format end
  report_checks -path_delay min -corner $corner -group_path_count 3 -format end
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
