# SPEED GRADE WITH THE TRACKER PORT FIX
# The grade's settings, with one hook of its own after the global placement: every input whose
# net loads more than one cell gets its buffer there, before the cells at the pins are placed.
SWD_X4_128_TRACKER := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(SWD_X4_128_TRACKER)/config.mk

export POST_GLOBAL_PLACE_TCL = $(SWD_X4_128_TRACKER)/tracker_global_place.tcl
