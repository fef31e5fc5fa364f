FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
include $(FLOW_DIR)/floorplan.mk
include $(FLOW_DIR)/spares.mk

export PLATFORM = asap7
export DESIGN_NAME = osb_port
export DESIGN_NICKNAME = osb_port

# netlist and constraints
export VERILOG_FILES = $(PROJECT_DIR)/build/osb_port/synth.v
export SYNTH_NETLIST_FILES = $(VERILOG_FILES)
export SDC_FILE = $(PROJECT_DIR)/constraints/osb_port.func.sdc

# libraries
# RVT gives taps, fill, tie cells and hold buffers, and synthesis mixes in the
# two faster flavours where paths need them.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Setup is repaired at the slow corner and hold at the fast one. The memories
# have only their typical view, which both corners read.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
export DIE_AREA = $(PORT_DIE_AREA)
export CORE_AREA = $(PORT_CORE_AREA)
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/osb_port_macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/scripts/osb_port_pins.tcl
export TAPCELL_TCL = $(FLOW_DIR)/scripts/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/scripts/osb_port_pdn.tcl

# placement
# Pins are fixed with the macros, so the placement without pins is skipped
# and the chains are stitched and the spares placed after the one global
# placement.
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/global_place_hook.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/placed_repair.tcl

# spares: a cluster for about 1,000 um2 of logic, denser at the register
# block, the bit extractor, the placement writer and the drain
export SPARE_BIN = 20
export SPARE_CLUSTERS = 16
export SPARE_FLOP_CLUSTERS = 4
export SPARE_DENSE_MODULES = u_cfg_regs u_builder.u_bit_extractor u_writer u_drain

# clock tree
# The tree's own timing repair is skipped, and the repair after it runs in
# the hook with the port budgets taken again from the built tree.
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/osb_port_tree.tcl
export POST_CTS_TCL = $(FLOW_DIR)/scripts/osb_port_tree_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export PORT_SDC = $(SDC_FILE)

# Hold is kept 10 ps clear, because flat timing at the top reads hold inside
# a partition some 5 ps worse than the partition alone.
export HOLD_SLACK_MARGIN = 10

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
