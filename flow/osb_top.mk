FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
include $(FLOW_DIR)/floorplan.mk
include $(FLOW_DIR)/spares.mk

export PLATFORM = asap7
export DESIGN_NAME = osb_top
export DESIGN_NICKNAME = osb_top

# netlist and constraints
export VERILOG_FILES = $(PROJECT_DIR)/build/osb_top/synth.v
export SYNTH_NETLIST_FILES = $(VERILOG_FILES)
export SDC_FILE = $(PROJECT_DIR)/constraints/osb_top.func.sdc

# libraries
# the partition comes as its abstract and its slow timing view
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
PORT_VIEWS = $(PROJECT_DIR)/build/osb_port/views
PORT_LEF ?= $(PORT_VIEWS)/osb_port.lef
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PORT_LEF)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PORT_VIEWS)/osb_port_slow.lib
export ADDITIONAL_GDS = $(PROJECT_DIR)/build/osb_port/final.gds

# Setup is repaired at the slow corner and hold at the fast one, each corner
# with the partition's view of its own. The queues have only their typical
# view, which both corners read.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PORT_VIEWS)/osb_port_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PORT_VIEWS)/osb_port_fast.lib

# floorplan
export DIE_AREA = $(TOP_DIE_AREA)
export CORE_AREA = $(TOP_CORE_AREA)
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/osb_top_macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/scripts/osb_top_pins.tcl
export TAPCELL_TCL = $(FLOW_DIR)/scripts/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/scripts/osb_top_pdn.tcl

# placement
# The top's own logic is small against its region, so the density only
# keeps it from spreading over the whole region.
export PLACE_DENSITY = 0.50
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/global_place_hook.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/placed_repair.tcl

# spares: denser at the register block, the fetch arbiters and the PLC encoder
export SPARE_BIN = 25
export SPARE_CLUSTERS = 32
export SPARE_FLOP_CLUSTERS = 8
export SPARE_DENSE_MODULES = u_regs_core u_regs_axi g_fetch[0].u_queue g_fetch[1].u_queue g_fetch[2].u_queue \
  g_fetch[3].u_queue u_plc

# clock tree
# The tree's own timing repair is skipped, and the repair after it runs in
# the hook with the port budgets taken again from the built tree.
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/osb_top_tree.tcl
export POST_CTS_TCL = $(FLOW_DIR)/scripts/osb_top_tree_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 10

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# The hold repair on global routes mends only the ends that miss the margin.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/tools/global_route_repair.tcl
