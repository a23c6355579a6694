# SPEED GRADE swd_x4_128
# The four-lane part's flow settings, with the grade's own below them. Die, macro placement and
# pins come from the same scripts and fixed settings as the four-lane part, so they are release
# 1.3's; placement, sizing, clock tree and routing are the grade's.
SWD_X4_128_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(SWD_X4_128_FLOW)/../x4/config.mk

# UNIT REGIONS
# The four-lane part's bank rows and select band, and regions for the engine, the control band and
# the units above them.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(SWD_X4_128_FLOW)/unit_regions.tcl

# PINS
# Release 1.3's pins, from its outline, in place of the placer's choice.
export PRE_IO_PLACEMENT_TCL = $(SWD_X4_128_FLOW)/pins.tcl

# CELLS MADE BY REPAIR
# The clock tree and global routing stages put logic that repair makes into the regions of its
# neighbours before each detailed placement.
export PRE_CTS_TCL = $(SWD_X4_128_FLOW)/clock_gates.tcl
export PRE_GLOBAL_ROUTE_TCL = $(SWD_X4_128_FLOW)/global_route.tcl
