# osb_port at the 1.2 GHz speed grade
# The partition's flow of the 1.125 GHz grade, in the same floorplan, on the
# filler netlist synthesized at 833.333 ps. Only what differs is set here.
include $(dir $(DESIGN_CONFIG))osb_port.mk

GRADE_BUILD = $(PROJECT_DIR)/build/g1200
export VERILOG_FILES = $(GRADE_BUILD)/osb_port/synth.v
export SYNTH_NETLIST_FILES = $(VERILOG_FILES)
export SDC_FILE = $(PROJECT_DIR)/constraints/osb_port_1200.func.sdc

# grid
# With the M5 straps at 0.3 um (VSS) and 0.492 um (VDD), 15 of the 16 VDD
# straps east of the profile-zone macro run within 0.1 um of a north pin, so
# they stop at y = 136.37 um and the top VDD rail (y = 136.89 um) from
# x = 37.5 um to the east edge has one via stack, at x = 59.9 um. With the
# VDD straps from 0.924 um every one clears the north pins by 0.24 um (wide
# M5 needs 0.072 um) and reaches the top rail. The VSS straps and the supply
# pins stay as they are.
export PORT_M5_VDD_OFFSET = 0.924

# repair
# The repair stops once the flow's own slack is met, and the sign-off's
# extraction reads the partition's thinnest path, tx_ready into the stream
# registers, about 2 ps slower than the flow's: with the map-copy RTL the
# flow stopped at +0.7 ps there and the sign-off read -1.4 ps. Setup keeps
# 5 ps in hand. At 10 ps the pin register strobe_in, whose setup budget and
# hold both bind, lost its hold margin to setup (-0.5 ps at FF in sign-off).
# Detailed routing then left two input paths at +1.1 ps in the flow's own
# extraction (-1.3 ps in sign-off), so threshold voltages are swapped after
# routing where the other check allows (scripts/route_swap.tcl).
export SETUP_SLACK_MARGIN = 5
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/scripts/route_swap.tcl
export ROUTE_SDC = $(SDC_FILE)
export ROUTE_SETUP_MARGIN = $(SETUP_SLACK_MARGIN)
export ROUTE_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
