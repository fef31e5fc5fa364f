# The terms of one port path across both levels, flat, as flat_timing.tcl
# reads them, against several reference registers in turn: the reference's
# arrival, the capture clock's arrival, the data's arrival, required time and
# slack, first with the constraints' OCV and then without it (every derate
# 1.0), so that the OCV in each term is their difference.
# TERMS_CASES holds the cases, separated by ';', each as check (max or min),
# the input port, the endpoint pin, the port's budget and the reference pins,
# separated by '|'.
foreach lib $::env(TERMS_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(TERMS_NETLISTS) {
  read_verilog $netlist
}
link_design osb_top
read_spef $::env(TERMS_TOP_SPEF)
foreach copy {u_port0 u_port1 u_port2 u_port3} {
  read_spef -path $copy $::env(TERMS_PORT_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(TERMS_SDC)
set_propagated_clock [all_clocks]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

set report [open $::env(TERMS_REPORT) w]
puts $report "# parasitics: $::env(TERMS_TOP_SPEF) and $::env(TERMS_PORT_SPEF)"
puts $report [join {ocv check port endpoint reference reference_ps capture_ps arrival_ps required_ps slack_ps} \t]

proc terms {ocv} {
  foreach case [split [string trim $::env(TERMS_CASES)] \;] {
    set fields [lmap field [split $case |] { string trim $field }]
    lassign $fields check port endpoint budget
    set side [expr {$check eq "max" ? "max" : "min"}]
    set clock_side [expr {$check eq "max" ? "min" : "max"}]
    set clock_pin [get_pins -quiet [string map {/D /CLK /SI /CLK} $endpoint]]
    if {![llength $clock_pin]} {
      error "port_path_terms: no clock pin beside $endpoint"
    }
    foreach reference [lrange $fields 4 end] {
      set pin [get_pins -quiet $reference]
      if {![llength $pin]} {
        error "port_path_terms: no pin $reference"
      }
      set_input_delay -clock clk -$side $budget -reference_pin $pin [get_ports $port]
      set path [lindex [find_timing_paths -from [get_ports $port] -to [get_pins $endpoint] -path_delay $side] 0]
      if {$path eq ""} {
        error "port_path_terms: no $side path from $port to $endpoint"
      }
      puts $::report [join [list $ocv $check $port $endpoint $reference \
        [format %.1f [get_property $pin arrival_${side}_rise]] \
        [format %.1f [get_property $clock_pin arrival_${clock_side}_rise]] \
        [format %.1f [get_property $path arrival]] [format %.1f [get_property $path required]] \
        [format %.1f [get_property $path slack]]] \t]
    }
  }
}

terms derated
foreach edge {early late} {
  foreach kind {cell_delay net_delay} {
    set_timing_derate -$edge 1.0 -$kind
  }
}
set_timing_derate -early 1.0 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.0 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 1.0 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.0 -cell_delay [get_lib_cells */fakeram_256x64]
terms nominal
close $report
