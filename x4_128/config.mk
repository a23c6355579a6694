# SPEED GRADE swd_x4_128
# The four-lane part's flow settings, with the grade's own below them. Die, macro placement and
# pins come from the same scripts and fixed settings as the four-lane part, so they are release
# 1.3's; placement, sizing, clock tree and routing are the grade's.
SWD_X4_128_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(SWD_X4_128_FLOW)/../x4/config.mk

# UNIT REGIONS
# The four-lane part's bank rows and select band, and regions for the engine, the control band and
# the units above them, and rows at every height across the upper macro row.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(SWD_X4_128_FLOW)/unit_regions.tcl

# AFTER THE GLOBAL PLACEMENT
# The scan chains stitched again by the final places, each from a flop near its scan_in pin to one
# near its scan_out pin, and the first buffer of every input and the last driver of every output
# at its pin; then the four-lane part's spares.
export POST_GLOBAL_PLACE_TCL = $(SWD_X4_128_FLOW)/global_place.tcl

# AFTER THE DETAILED PLACEMENT
# The cells at the pins fixed and kept from repair, then the block's flow checks.
export POST_DETAIL_PLACE_TCL = $(SWD_X4_128_FLOW)/placed.tcl

# PINS
# Release 1.3's pins, from its outline, in place of the placer's choice.
export PRE_IO_PLACEMENT_TCL = $(SWD_X4_128_FLOW)/pins.tcl

# CELLS MADE BY REPAIR
# The clock tree and global routing stages put logic that repair makes into the regions of its
# neighbours before each detailed placement.
export PRE_CTS_TCL = $(SWD_X4_128_FLOW)/clock_gates.tcl
export PRE_GLOBAL_ROUTE_TCL = $(SWD_X4_128_FLOW)/global_route.tcl

# SETUP MARGIN OF THE REPAIR
# The repair after global routing times estimated wires at nominal capacitance, while sign-off
# extracts the routed wires and times the slow corner with 1.12 times the nominal capacitance. At
# the grade's period the control paths into the banks' clock gates, whose gates drive 80 to 160 fF
# at slews near 1 ns, lose the most between the two: with the repair working to 0.3 ns, two trial
# layouts ended at +0.271 and +0.266 ns after the repair, +0.19 ns in the flow's routed timing at
# nominal capacitance and +0.210 and -0.019 ns at sign-off. Working to 0.5 ns, a third trial
# ended at +0.401 ns at sign-off.
export SETUP_SLACK_MARGIN = 0.5
