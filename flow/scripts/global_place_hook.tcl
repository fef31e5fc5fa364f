# spares come after the chains, so that their flops stay off them
set hook_folder [file dirname [info script]]
source [file join $hook_folder scan_stitch.tcl]
source [file join $hook_folder spares.tcl]
