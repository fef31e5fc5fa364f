# osb_port at the 1.2 GHz speed grade
# The partition's flow of the 1.125 GHz grade, in the same floorplan, on the
# filler netlist synthesized at 833.333 ps. Only what differs is set here.
include $(dir $(DESIGN_CONFIG))osb_port.mk

GRADE_BUILD = $(PROJECT_DIR)/build/g1200
export VERILOG_FILES = $(GRADE_BUILD)/osb_port/synth.v
export SYNTH_NETLIST_FILES = $(VERILOG_FILES)
export SDC_FILE = $(PROJECT_DIR)/constraints/osb_port_1200.func.sdc
