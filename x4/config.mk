# FOUR-LANE DERIVATIVE swd_x4
# The block's flow settings, with the derivative's own below them. The hooks stay the block's
# scripts unless a setting below names one of the derivative's.
SWD_X4_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(SWD_X4_FLOW)/../flow/config.mk
SWD_FLOW := $(abspath $(SWD_X4_FLOW)/../flow)

# FLOORPLAN
# Fixed at the derivative's RTL freeze from its netlist at 46% (the specification's section on the
# four-lane derivative).
export SWD_CORE_HEIGHT = 1493.10

# PLACEMENT
# The derivative's script places the spares and the revision pairs as the block does, then keeps
# other nets' Metal2 off each pair between its output pins. At this pitch the outline's bands hold
# 11 columns, four rows in the channel and two in the north region.
export POST_GLOBAL_PLACE_TCL = $(SWD_X4_FLOW)/spares.tcl
export SWD_SPARE_PITCH = 180
# Every logic cell stands within this distance of a spare cluster's centre (134 um when placed).
export SWD_SPARE_REACH = 140

# UNIT REGIONS
# Each bank's cells along its pin edge and the network's selects on the channel's middle line, so
# that every data crossing of the channel is one wire between a register and the middle. The
# script places the block's gap keep-outs first.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(SWD_X4_FLOW)/unit_regions.tcl
