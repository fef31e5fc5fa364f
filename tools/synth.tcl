set top ""
set out ""
set sdc ""
set threads 4
set boxes {}
set libs {}
set lefs {}
set sources {}
foreach word $argv {
  if {[regexp {^(\w+)=(.*)$} $word -> key value]} {
    switch -- $key {
      top     { set top $value }
      out     { set out $value }
      sdc     { set sdc $value }
      threads { set threads $value }
      box     { lappend boxes $value }
      lib     { lappend libs $value }
      lef     { lappend lefs $value }
      default { error "unknown setting $key" }
    }
  } else {
    lappend sources $word
  }
}
file mkdir $out
set_thread_count $threads

# libraries, memories last
foreach lib $libs {
  read_liberty $lib
}
foreach lef $lefs {
  read_lef $lef
}

# cells the layout will not accept
# Plain flops that have no scan twin (DFFHQx4, DFFLQx4), latches and the scan
# flops themselves stay out, because scan insertion swaps each flop for its
# twin after the floorplan. The asynchronous-clear flop stays legal for the
# first stage of the reset synchronizers, which is kept out of scan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHLx* DLLx*}

# design
set rtl_options [list -top $top]
foreach box $boxes {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$sources

# registers stay as written, with their own polarity
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# the signoff helper holds the mean-arrival procedure
read_sdc -read_dir /opt/signoff $sdc

# instantiated clock gates stay, even where their enable is constant
set gates [get_cells -quiet -hierarchical *u_icg]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

synthesize -stages $out/stages

report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_design_area > $out/area.rpt
write_register_record $out/registers.tsv
write_netlist $out/synth.v
