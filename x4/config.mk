# FOUR-LANE DERIVATIVE swd_x4
# The block's flow settings, with the derivative's own below them. The hooks stay the block's
# scripts unless a setting below names one of the derivative's.
SWD_X4_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(SWD_X4_FLOW)/../flow/config.mk
SWD_FLOW := $(abspath $(SWD_X4_FLOW)/../flow)

# FLOORPLAN
# The outline follows from this netlist at 46% until the derivative's RTL freeze.
export SWD_CORE_HEIGHT =
