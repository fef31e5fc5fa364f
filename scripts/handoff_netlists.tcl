# routed netlist, with and without the physical cells
read_db $::env(NETLIST_ODB)
write_verilog $::env(NETLIST_PHYSICAL)
write_verilog -remove_cells $::env(NETLIST_PHYSICAL_CELLS) $::env(NETLIST_LOGICAL)
