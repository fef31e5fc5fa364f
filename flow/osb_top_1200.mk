# osb_top at the 1.2 GHz speed grade
# The top's flow of the 1.125 GHz grade, in the same floorplan and grid, on
# the filler netlist synthesized at 833.333 ps, with the grade's partition.
# Only what differs is set here.
include $(dir $(DESIGN_CONFIG))osb_top.mk

GRADE_BUILD = $(PROJECT_DIR)/build/g1200
export VERILOG_FILES = $(GRADE_BUILD)/osb_top/synth.v
export SYNTH_NETLIST_FILES = $(VERILOG_FILES)
export SDC_FILE = $(PROJECT_DIR)/constraints/osb_top_1200.func.sdc
PORT_VIEWS = $(GRADE_BUILD)/osb_port/views
export ADDITIONAL_GDS = $(GRADE_BUILD)/osb_port/final.gds

# slack after routing
# The flow's constraints keep the port budgets' reference from the tree as
# built, and the routed tree moves the registers' mean arrival. Read again on
# the routed tree, the input cw_chan[2] missed hold into its pin register by
# 2.8 ps at SS, as in sign-off (-2.9 ps). The constraints are read again after
# routing and threshold voltages swapped where the other check allows
# (scripts/route_swap.tcl).
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/scripts/route_swap.tcl
export ROUTE_SDC = $(SDC_FILE)
export ROUTE_SETUP_MARGIN = 5
export ROUTE_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
