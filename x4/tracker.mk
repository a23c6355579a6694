# FOUR-LANE PART WITH THE TRACKER PORT FIX
# The speed grade's layout settings at the part's own clock: its unit regions with the rows across
# the upper macro row, its scan order, the cells at the pins and its repair hooks. Release 1.3's
# layout kept every channel crossing register to register by the placer's choice alone; on the
# fixed netlist the same settings left two nets inside the fit and the peak search spanning
# 412 um of the channel, over the bound of half its height (407 um), so the regions now hold it.
# Die, macros and pins are release 1.3's, as the grade's are.
SWD_X4_TRACKER := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(SWD_X4_TRACKER)/../x4_128/tracker.mk
