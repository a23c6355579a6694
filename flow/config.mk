# DESIGN
export DESIGN_NAME = swd
export DESIGN_NICKNAME = swd
export PLATFORM = ihp-sg13g2

SWD_FLOW := $(abspath $(dir $(DESIGN_CONFIG)))
SWD_MACRO := RM_IHPSG13_1P_512x32_c2_bm_bist
SWD_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# SYNTHESIS
# The Makefile passes the netlist and the constraints of the synthesis step.
export SYNTH_NETLIST_FILES ?= $(SWD_FLOW)/../build/swd/synth/swd.v
export SDC_FILE ?= $(SWD_FLOW)/../build/swd/synth/swd_flow.sdc

# LIBRARIES AND CORNERS
export ADDITIONAL_LEFS = $(SWD_SRAM)/lef/$(SWD_MACRO).lef
export ADDITIONAL_GDS = $(SWD_SRAM)/gds/$(SWD_MACRO).gds
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SWD_SRAM)/lib/$(SWD_MACRO)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SWD_SRAM)/lib/$(SWD_MACRO)_fast_1p32V_m55C.lib
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(SWD_SRAM)/lib/$(SWD_MACRO)_typ_1p20V_25C.lib

# FLOORPLAN
# The outline follows from the synthesized area (outline.tcl). The north region above set A takes
# a quarter of the area beside the macros.
export SWD_UTILIZATION = 0.46
# Fixed at RTL freeze from the two-lane netlist at 46% (the specification's floorplan section).
export SWD_CORE_HEIGHT = 1394.82
export SWD_MACRO_GAP = 60
export SWD_NORTH_SHARE = 0.25
export SWD_HALO = 10
export CORE_MARGIN = 10.08
export PRE_FLOORPLAN_TCL = $(SWD_FLOW)/outline.tcl
export MAKE_TRACKS = $(SWD_FLOW)/tracks.tcl
export POST_FLOORPLAN_TCL = $(SWD_FLOW)/scan.tcl
export MACRO_PLACEMENT_TCL = $(SWD_FLOW)/floorplan.tcl
export MACRO_PLACE_HALO = $(SWD_HALO) $(SWD_HALO)
export PDN_TCL = $(SWD_FLOW)/pdn.tcl

# PLACEMENT
export FASTROUTE_TCL = $(SWD_FLOW)/fastroute.tcl
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(SWD_FLOW)/keepouts.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SWD_FLOW)/scan_chains.tcl
export PRE_IO_PLACEMENT_TCL = $(SWD_FLOW)/pins.tcl
export PLACE_DENSITY = 0.50
# Spare clusters and the revision cells are placed after global placement (spares.tcl). The
# pitch is derived in the specification's floorplan section.
export POST_GLOBAL_PLACE_TCL = $(SWD_FLOW)/spares.tcl
export SWD_SPARE_PITCH = 180
# Every logic cell stands within this distance of a spare cluster's centre (155 um when placed).
export SWD_SPARE_REACH = 160
export POST_DETAIL_PLACE_TCL = $(SWD_FLOW)/placed.tcl

# CLOCK TREE
# Leaves drive at most eight sinks, the Liberty fanout limit. CTS_ARGS replaces the flow's own
# arguments, so it repeats that limit, and no buffer distance is given: it strung the trunk into
# chains of small buffers. The tree is built of buffers alone, since with inverters allowed the
# builder doubled the gated branches with chains of inverter pairs. The constraints are read
# again after the tree (SWD_SDC), since the flow drops its own SDC path by then.
export CTS_ARGS = -sink_clustering_size 8 -buf_list "sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16"
export PRE_CTS_TCL = $(SWD_FLOW)/clock_gates.tcl
export POST_CTS_TCL = $(SWD_FLOW)/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SWD_SDC ?= $(SDC_FILE)
export SWD_SRAM_LEAD_SLOW = 0.7
export SWD_SRAM_LEAD_FAST = 0.35

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(SWD_FLOW)/global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 3
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export PRE_DETAIL_ROUTE_TCL = $(SWD_FLOW)/fill.tcl

# ECO AND FINISH
export POST_DENSITY_FILL_TCL = $(SWD_FLOW)/eco.tcl
export POST_FINAL_REPORT_TCL = $(SWD_FLOW)/sram_clock.tcl

# TIMING REPAIR
# Hold into the SRAM inputs needs a margin of its own. Sign-off extracts the slow corner at 1.12
# times the nominal capacitance that the flow sees, so slew and capacitance keep 15% in hand.
export HOLD_SLACK_MARGIN = 0.1
export CAP_MARGIN = 15
export SLEW_MARGIN = 15
export TNS_END_PERCENT = 100
