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
