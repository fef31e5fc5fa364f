# abstract
# every layer up to M6 is closed over the partition, so the top crosses it
# on M7 alone and reaches the pins from the sides (the Makefile cuts the
# blockage open above each pin with scripts/abstract_pins.py)
if {[info exists ::env(VIEW_LEF)]} {
  read_db $::env(VIEW_ODB)
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
  exit
}

# timing view of one corner, from the routed and extracted layout
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
source $::env(VIEW_RC)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEW_RCX)

# the extracted wires reach the timer through their SPEF
set parasitics [file rootname $::env(VIEW_LIBERTY)].spef
write_spef $parasitics
read_spef $parasitics
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name [file rootname [file tail $::env(VIEW_LIBERTY)]] $::env(VIEW_LIBERTY)
