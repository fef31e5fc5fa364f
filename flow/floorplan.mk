# sizes in um, with the partition's pin channel and height set from the placed
# cell area and the rest following from them

SRAM_WIDE_WIDTH = 16.72
SRAM_WIDE_HEIGHT = 84
SRAM_NARROW_HEIGHT = 42
ROW_HEIGHT = 0.27

# the partition width is a whole number of sites and of M5 tracks (0.054 and
# 0.048 um), so that the partitions sit on the top's tracks with exactly the
# channels below
WIDTH_GRID = 0.432

# partition
# three back-to-back pairs of 256x128 macros with a pin channel beside every pair,
# the channels PORT_PIN_CHANNEL wide on average. The height is frozen for 54%
# with the placed filler netlist, on an even number of rows.
export PORT_PIN_CHANNEL = 5.268
export PORT_HEIGHT = 137.16
export PORT_WIDTH := $(shell awk 'BEGIN { w = 6 * $(SRAM_WIDE_WIDTH) + 4 * $(PORT_PIN_CHANNEL); \
	printf "%.3f", int(w / $(WIDTH_GRID) + 0.999) * $(WIDTH_GRID) }')
export PORT_DIE_AREA = 0 0 $(PORT_WIDTH) $(PORT_HEIGHT)
export PORT_CORE_AREA = $(PORT_DIE_AREA)

# top
# three partitions in the south row, u_port0 in the north-east corner, and the
# north and south edge channels chosen so that the die is 1.4 times as wide as tall
export TOP_ASPECT = 1.4
export TOP_EDGE_CHANNEL = 12
export TOP_PORT_CHANNEL = 12
export TOP_ROW_CHANNEL = 12
export TOP_WIDTH := $(shell awk 'BEGIN { printf "%.3f", 3 * $(PORT_WIDTH) + 2 * $(TOP_EDGE_CHANNEL) + 2 * $(TOP_PORT_CHANNEL) }')
export TOP_HEIGHT := $(shell awk 'BEGIN { h = $(TOP_WIDTH) / $(TOP_ASPECT); \
	printf "%.3f", int(h / (2 * $(ROW_HEIGHT)) + 0.5) * 2 * $(ROW_HEIGHT) }')
export TOP_NORTH_SOUTH_CHANNEL := $(shell awk 'BEGIN { printf "%.3f", ($(TOP_HEIGHT) - 2 * $(PORT_HEIGHT) - $(TOP_ROW_CHANNEL)) / 2 }')
export TOP_DIE_AREA = 0 0 $(TOP_WIDTH) $(TOP_HEIGHT)
export TOP_CORE_AREA = $(TOP_DIE_AREA)

# keep-out for the process and thermal monitor
export KEEPOUT_SIZE = 35
export KEEPOUT_FROM_WEST = 0.40
export KEEPOUT_FROM_NORTH = 0.35

# scan
export SCAN_CHAIN_TARGET = 540
export SCAN_CHAIN_LIMIT = 600

ifeq ($(shell awk 'BEGIN { c = $(TOP_NORTH_SOUTH_CHANNEL); print (c >= 0 && c <= 12) }'),0)
  $(error north and south channels of $(TOP_NORTH_SOUTH_CHANNEL) um: resize the partition or the channels)
endif
ifeq ($(shell awk 'BEGIN { print ($(PORT_HEIGHT) >= $(SRAM_WIDE_HEIGHT) + $(SRAM_NARROW_HEIGHT)) }'),0)
  $(error partition height $(PORT_HEIGHT) um is below the macro row and the profile-zone macro)
endif
