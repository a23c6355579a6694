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
# The repair after global routing works only on paths whose slack on its estimated wires, at
# nominal capacitance, is below its margin, while sign-off times the routed wires with 1.12 times
# the nominal capacitance at the slow corner. At the grade's period the control paths into the
# banks' clock gates, whose gates drove 80 to 160 fF at slews near 1 ns, passed the repair and the
# flow's own routed timing but missed at sign-off: -0.050 ns on a trial with no margin, -0.019 ns
# on one with 0.3 ns (runs/x4_128_rows_ports.rst). With 0.5 ns the repair sizes them too, and the
# layout ends at +0.401 ns at sign-off.
export SETUP_SLACK_MARGIN = 0.5
