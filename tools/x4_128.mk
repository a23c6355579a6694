# SPEED GRADE swd_x4_128
# The four-lane part at 7.8125 ns. Its sources are the four-lane part's (the same patches on a
# copy of the frozen RTL and bench), with the grade's own bench patch after them (the common
# period as the simulator runs the clocks, and the status test's longer watchdog), its own RTL
# patch where it has one, and the tracker port's patches last.
# Its synthesis, layout and checks are the block's rules, made in a build folder of its own with
# the grade's flow settings, functional constraints and sign-off level.
X128 ?= build/swd_x4_128
X128_SRC = $(X128)/src
X128_PERIOD = 7.8125
X128_SDC = x4_128/swd_func.sdc
X128_PATCHES = $(X4_RELEASE_PATCHES) x4_128/tb.patch $(wildcard x4_128/rtl.patch) $(TRACKER_PATCHES)
X128_RTL = $(addprefix $(X128_SRC)/,$(RTL))
X128_SCRIPTS = flow/config.mk x4/config.mk x4_128/config.mk $(sort $(wildcard x4/*.tcl x4_128/*.tcl))
X128_MAKE = $(MAKE) --no-print-directory BUILD=$(X128) RTL="$(X128_RTL)" FLOW_CONFIG=x4_128/tracker.mk GDS_WITHOUT_DATES=1 \
    FLOW_SCRIPTS="$(X128_SCRIPTS)" SIGNOFF_CONFIG=signoff/swd_x4_128.toml FUNC_SDC=$(X128_SDC) LAYOUT_SDC=$(X128)/synth/swd_layout.sdc \
    FLOOR_CONFIG=$(X128)/flow_config.mk FLOOR_PACKAGE=$(X128_SRC)/rtl/swd_pkg.sv

.PHONY: x128-sources x128-synth x128-place x128-layout x128-equivalence x128-early x128-check-floorplan x128-ci

x128-sources: $(X128_SRC)/design.json $(X128)/flow_config.mk

$(X128)/sources.sha: FORCE
	$(call stamp,$(X128_PATCHES) $(X128_SDC) design.json $(RTL) $(wildcard tb/*.sv tb/unit/*.sv) scripts/eco_sources.py,)

$(X128_SRC)/design.json: $(X128)/sources.sha
	rm -rf $(X128_SRC)
	mkdir -p $(X128_SRC)
	cp -r rtl tb design.json $(X128_SRC)/
	for patch in $(X128_PATCHES); do patch -p1 -s -d $(X128_SRC) < $$patch || exit 1; done
	python3 scripts/eco_sources.py $(X128_SRC)/design.json $(X128_SRC) x4_128/tracker.mk $(X128_SDC) $(X128_PERIOD)

# The floorplan check reads one file of settings: the block's, the four-lane part's, the grade's.
$(X128)/flow_config.mk: flow/config.mk x4/config.mk x4_128/config.mk x4_128/tracker.mk
	mkdir -p $(@D)
	cat flow/config.mk x4/config.mk x4_128/config.mk x4_128/tracker.mk > $@

x128-synth: x128-sources
	$(X128_MAKE) synth

x128-place: x128-sources
	$(X128_MAKE) place

x128-layout: x128-sources
	$(X128_MAKE) layout

x128-equivalence: x128-sources
	$(X128_MAKE) equivalence

x128-early: x128-sources
	$(X128_MAKE) early

x128-check-floorplan: x128-sources
	$(X128_MAKE) check-floorplan

# What CI runs of the grade: its flow through global placement with the equivalence proof, the
# early sign-off and the floorplan check.
x128-ci: x128-sources
	$(X128_MAKE) synth
	$(X128_MAKE) place
	$(X128_MAKE) equivalence
	$(X128_MAKE) early
	$(X128_MAKE) check-floorplan

# ASSERTIONS
# The grade's bench runs again in the four-state simulator with the design's assertions.
.PHONY: x128-assertions x128-units x128-units-final x128-outline x128-placement
x128-assertions: x128-sources
	$(call assertion_runs,$(X128)/assertions,$(X128_SRC),$(X128_RTL))

# CHANNEL CROSSINGS BY REGIONS
# Every net with logic at an end stays within half the channel for any place in its cells'
# regions, on the placed layout and on the final one.
x128-units:
	python3 scripts/unit_floorplan.py --regions $(X128)/place/swd.def

x128-units-final:
	python3 scripts/unit_floorplan.py --regions $(X128)/final/swd.def

# OUTLINE
# Die, rows, macros and pins against release 1.3's, and the hand-off LEF where it is written. The
# grade's rows are 1.3's and the row segments that it adds across the upper macro row: five gaps
# at each of 57 row heights (x4_128/gap_rows.tcl), within 1.3's row extent.
X128_OUTLINE = x4_128/outline_1.3.txt
X128_GAP_ROWS = 285
x128-outline:
	python3 scripts/compare_outline.py check --reference $(X128_OUTLINE) --def $(X128)/final/swd.def --rows-added $(X128_GAP_ROWS) \
	    $(if $(wildcard $(X128)/views/swd.lef),--lef $(X128)/views/swd.lef)

# PLACEMENT CHECK
# The router's own check of the final layout with the regions. The sign-off placement check reads
# the grade's fences since the grade puts rows across the upper macro row; this check stays beside
# it as the second reading of the same layout.
x128-placement:
	mkdir -p $(X128)/checks
	PLACEMENT_DEF=$(X128)/final/swd.def $(LAYPNR) -exit -no_splash -threads 2 scripts/placement_check.tcl \
	    > $(X128)/checks/placement.log 2>&1; status=$$?; \
	    grep -E '^PLACEMENT CHECK' $(X128)/checks/placement.log || tail -5 $(X128)/checks/placement.log; test $$status -eq 0

# The short case behind the grade's rows across the upper macro row: one fence of one row around
# one cell, in rows below and above the row table's length, on release 1.3's layout (whose rows
# stop at the upper macro row as the grade's did before), then again after rows fill the gap in
# the case's own session. The fixed four-lane part has rows across the gap, so the case needs
# release 1.3's final DEF, which make x4-layout builds at commit 14811fd.
FENCE_CASE_DEF ?= $(X4)/final/swd.def
.PHONY: x128-fence-reproduction
x128-fence-reproduction:
	mkdir -p $(X128)/checks
	REPRODUCTION_DEF=$(FENCE_CASE_DEF) REPRODUCTION_ROWS="0 208 209 227 228 282" \
	    openroad -no_splash -exit -threads 1 scripts/fence_reproduction.tcl > $(X128)/checks/fence_reproduction.log 2>&1; \
	    grep -E '^(rows|fence)' $(X128)/checks/fence_reproduction.log

# CELLS AT THE PINS
# The first cell behind every input pin and the driver of every output stand within 60 um of the
# pin on the grade's final layout (x4_128/port_cells.tcl puts them there). The case runs the same
# check on the two-lane part's layout, whose port buffers stand where the placer put them, and
# passes only if the check fails there.
X128_PORT_LIMIT = 60
PORT_CELL_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
.PHONY: x128-port-cells x128-port-cells-case
x128-port-cells:
	python3 scripts/port_cells.py --def $(X128)/final/swd.def --lef $(PORT_CELL_LEFS) --limit $(X128_PORT_LIMIT)

x128-port-cells-case:
	@python3 scripts/port_cells.py --def $(ECO_FINAL)/swd.def --lef $(PORT_CELL_LEFS) --limit $(X128_PORT_LIMIT) --show 3 \
	    > $(X128)/port_cells_case.log 2>&1; status=$$?; cat $(X128)/port_cells_case.log; \
	    if [ $$status -eq 1 ] && grep -qE '^PORT CELLS FAIL: [1-9][0-9]* of [0-9]+ pins have a cell farther' $(X128)/port_cells_case.log; \
	    then echo "PORT CELLS CASE PASS: the check fails on the two-lane part's layout, on pins that stand too far"; \
	    else echo "PORT CELLS CASE FAIL: the check did not fail on the two-lane part's layout for far pins (status $$status)"; exit 1; fi

# The short case behind the grade's bench patch: the core period as the simulator runs it at the
# sign-off's resolution against the one that the four-lane bench's common-period search computes,
# at the grade's clock and at 8.68 ns, where the two agree.
.PHONY: x128-clock-reproduction
x128-clock-reproduction:
	mkdir -p $(X128)/checks/clock_resolution
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal --Mdir $(X128)/checks/clock_resolution \
	    -o clock_resolution x4_128/clock_resolution.sv > $(X128)/checks/clock_resolution/build.log 2>&1 \
	    || { tail -5 $(X128)/checks/clock_resolution/build.log; exit 1; }
	for period in $(X128_PERIOD) 8.68; do $(X128)/checks/clock_resolution/clock_resolution +period_ns=$$period | grep -i '^clock resolution'; done
