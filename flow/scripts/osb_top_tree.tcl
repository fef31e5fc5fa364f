set block [ord::get_db_block]

# queue clock pins
# The tree builder would give the queues a macro tree of their own, clocked
# apart from the registers, so their clock pins leave the clock net here and
# are hung on the register tree once it stands.
set ::queue_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend ::queue_clocks [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
puts "queue clock pins taken off the tree: [llength $::queue_clocks]"

# nets that bear a port's name without carrying it
# Stitching hands a chain's last scan_out port to a new net and leaves the
# old net of that name on the logic, which a netlist written later would
# join to the port a second time. Such nets are renamed.
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && $net ne [$bterm getNet]} {
    set name "unported_[regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]"
    $net rename $name
    puts "net [$bterm getName] renamed $name"
  }
}

# clock wires are estimated on M5, where the trunk is routed
set_wire_rc -clock -layer M5

# a clock buffer driven from the net given, for the spine and the trunks
# The new net takes the name given and the buffer that name with _buffer, so
# that no instance and net share a name in the netlist.
proc clock_buffer {block name master net x y} {
  set dbu [$block getDbUnitsPerMicron]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  return $output
}

# a buffer after the net's driver, which then drives the net's loads
proc buffer_loads {block name master net x y} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set output [clock_buffer $block $name $master $net $x $y]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  return $output
}

# clock spine
# Both clock pins stand at the foot of the channel between u_port1 and
# u_port2. Each clock is buffered halfway up that channel and again where it
# meets the channel between the rows.
set column_x [expr {$::env(TOP_EDGE_CHANNEL) + $::env(PORT_WIDTH) + $::env(TOP_PORT_CHANNEL) / 2.0}]
set channel_y [expr {$::env(TOP_NORTH_SOUTH_CHANNEL) + $::env(PORT_HEIGHT) + $::env(TOP_ROW_CHANNEL) / 2.0}]
set offset 0.0
foreach clock {clk axi_clk} {
  set net [$block findNet $clock]
  set net [buffer_loads $block ${clock}_column BUFx12f_ASAP7_75t_R $net [expr {$column_x + $offset}] [expr {$channel_y / 2.0}]]
  buffer_loads $block ${clock}_spine BUFx12f_ASAP7_75t_R $net [expr {$column_x + $offset}] $channel_y
  set offset [expr {$offset - 2.0}]
}

# branches of clk
# At the junction clk splits into a branch for the four partition clock pins,
# which run along the channel between the rows, and one for the top's
# registers. The partitions' own trees take about 300 ps, so the registers'
# branch must come that much later. That delay is put in as one trunk ahead
# of the registers' tree once the tree stands, where every register shares
# it, and not as a delay chain in each branch, which OCV would count against
# every path between two branches.
set spine [$block findNet clk_spine]
set partition_pins {}
set register_pins {}
foreach iterm [$spine getITerms] {
  if {[$iterm isInputSignal]} {
    if {[[[$iterm getInst] getMaster] getName] eq "osb_port"} {
      lappend partition_pins $iterm
    } else {
      lappend register_pins $iterm
    }
  }
}
foreach {branch pins} [list clk_partitions $partition_pins clk_registers $register_pins] {
  set output [clock_buffer $block $branch BUFx12f_ASAP7_75t_R $spine [expr {$column_x + 2.0}] $channel_y]
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $output
  }
}
puts "clk branches: [llength $partition_pins] partition pins, [llength $register_pins] register pins"

set_dont_touch [get_cells {clk_column_buffer clk_spine_buffer axi_clk_column_buffer axi_clk_spine_buffer
  clk_partitions_buffer clk_registers_buffer}]
global_connect
