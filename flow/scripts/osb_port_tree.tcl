set block [ord::get_db_block]

# memory clock pins
# The tree builder would give the memories a tree of their own, clocked well
# ahead of the registers, so their clock pins leave the clock net here and
# are hung on the register tree once it stands.
set ::memory_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend ::memory_clocks [$inst getName]
  [$inst findITerm clk] disconnect
}
puts "memory clock pins taken off the tree: [llength $::memory_clocks]"

# context clock gates stay as synthesized
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set_dont_touch $gates
puts "clock gates kept: [llength $gates]"

# clock wires are estimated on M5, where the tree is routed
set_wire_rc -clock -layer M5

# nets named after a port that they do not carry
# Synthesis named the tie-low net of the memories' constant address bits
# scan_out[0], and stitching moved that port onto its chain. A netlist
# written later would then drive scan_out[0] twice, so the net is renamed.
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && $net ne [$bterm getNet]} {
    set name "tied_[string map {[ _ ] {}} [$bterm getName]]"
    $net rename $name
    puts "net [$bterm getName] renamed $name"
  }
}
