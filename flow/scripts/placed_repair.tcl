# setup repair before the clock tree
# The flow repairs setup only once the tree is built, which leaves the slow
# buffer chains of repair_design on the read-bank select and the read data
# that cross the symbol-buffer pin channels. This step does not inherit the
# barred cells, so they are barred again.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -verbose
detailed_placement
optimize_mirroring
estimate_parasitics -placement
report_worst_slack -max -digits 1
