# SPEED GRADE swd_x4_128
# The four-lane part at 7.8125 ns. Its sources are the four-lane part's (the same patches on a
# copy of the frozen RTL and bench), with the grade's own RTL patch after them where it has one.
# Its synthesis, layout and checks are the block's rules, made in a build folder of its own with
# the grade's flow settings, functional constraints and sign-off level.
X128 ?= build/swd_x4_128
X128_SRC = $(X128)/src
X128_PERIOD = 7.8125
X128_SDC = x4_128/swd_func.sdc
X128_PATCHES = $(X4_PATCHES) $(wildcard x4_128/rtl.patch)
X128_RTL = $(addprefix $(X128_SRC)/,$(RTL))
X128_SCRIPTS = flow/config.mk x4/config.mk $(sort $(wildcard x4/*.tcl x4_128/*.tcl))
X128_MAKE = $(MAKE) --no-print-directory BUILD=$(X128) RTL="$(X128_RTL)" FLOW_CONFIG=x4_128/config.mk GDS_WITHOUT_DATES=1 \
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
	python3 scripts/eco_sources.py $(X128_SRC)/design.json $(X128_SRC) x4_128/config.mk $(X128_SDC) $(X128_PERIOD)

# The floorplan check reads one file of settings: the block's, the four-lane part's, the grade's.
$(X128)/flow_config.mk: flow/config.mk x4/config.mk x4_128/config.mk
	mkdir -p $(@D)
	cat flow/config.mk x4/config.mk x4_128/config.mk > $@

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
# Die, rows, macros and pins against release 1.3's, and the hand-off LEF where it is written.
X128_OUTLINE = x4_128/outline_1.3.txt
x128-outline:
	python3 scripts/compare_outline.py check --reference $(X128_OUTLINE) --def $(X128)/final/swd.def \
	    $(if $(wildcard $(X128)/views/swd.lef),--lef $(X128)/views/swd.lef)

# PLACEMENT CHECK
# The sign-off placement check stops without a verdict on the grade's north fence, so the
# router's own check of the final layout stands in for it.
x128-placement:
	mkdir -p $(X128)/checks
	PLACEMENT_DEF=$(X128)/final/swd.def $(LAYPNR) -exit -no_splash -threads 2 scripts/placement_check.tcl \
	    > $(X128)/checks/placement.log 2>&1; status=$$?; \
	    grep -E '^PLACEMENT CHECK' $(X128)/checks/placement.log || tail -5 $(X128)/checks/placement.log; test $$status -eq 0

# The short case behind the stand-in: one fence of one row around one cell, in rows below and
# above the row table's length, on the grade's final layout.
.PHONY: x128-fence-reproduction
x128-fence-reproduction:
	mkdir -p $(X128)/checks
	REPRODUCTION_DEF=$(X128)/final/swd.def REPRODUCTION_ROWS="0 208 209 227 228 282" \
	    openroad -no_splash -exit -threads 1 scripts/fence_reproduction.tcl > $(X128)/checks/fence_reproduction.log 2>&1; \
	    grep -E '^(rows|fence)' $(X128)/checks/fence_reproduction.log

# A probe, not a check of sign-off: the status test at the grade's clock on a copy of the bench
# whose common-period search takes the periods as the simulator runs them and whose status
# watchdog allows the longer repeats (x4_128/status_probe.patch).
.PHONY: x128-status-probe
x128-status-probe: x128-sources
	rm -rf $(X128)/status_probe
	mkdir -p $(X128)/status_probe/tb
	cp $(X128_SRC)/tb/swd_tb.sv $(X128)/status_probe/tb/
	patch -p1 -s -d $(X128)/status_probe < x4_128/status_probe.patch
	python3 scripts/activity.py harness --out $(X128)/status_probe
	$(X4_ASSERT_SIM) --top swd_tb $(subst $(X4_ASSERT),$(X128)/status_probe,$(X4_ASSERT_MODELS)) $(X128_RTL) \
	    $(X128)/status_probe/tb/swd_tb.sv +test=status +period_ns=$(X128_PERIOD) > $(X128)/status_probe/status.log 2>&1; \
	    grep -E '^(status case reset_pending|[0-9]+ of [0-9]+ status cases|BENCH)' $(X128)/status_probe/status.log; \
	    grep -q '^BENCH PASS' $(X128)/status_probe/status.log

# The same probe on the layout's netlist, built as the own checks build it, in the probe's folder.
.PHONY: x128-status-probe-netlist
x128-status-probe-netlist: x128-status-probe
	cp $(X128_SRC)/tb/reset_watch.sv $(X128)/status_probe/tb/
	$(MAKE) --no-print-directory own-status BUILD=$(X128) OWN=$(X128)/status_probe/own RTL="$(X128_RTL)" \
	    OWN_TB=$(X128)/status_probe/tb FLOW_CONFIG=x4_128/config.mk OWN_CONFIG=$(X128)/flow_config.mk \
	    FUNC_SDC=$(X128_SDC) OWN_PERIOD=$(X128_PERIOD) OWN_STATUS_PERIODS=$(X128_PERIOD) OWN_BUILD_JOBS=8

# The short case behind the status test's open rows: the core period as the simulator runs it at
# the sign-off's resolution against the one the bench's common-period search computes, at the
# grade's clock and at 8.68 ns, where the two agree.
.PHONY: x128-clock-reproduction
x128-clock-reproduction:
	mkdir -p $(X128)/checks/clock_resolution
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal --Mdir $(X128)/checks/clock_resolution \
	    -o clock_resolution x4_128/clock_resolution.sv > $(X128)/checks/clock_resolution/build.log 2>&1 \
	    || { tail -5 $(X128)/checks/clock_resolution/build.log; exit 1; }
	for period in $(X128_PERIOD) 8.68; do $(X128)/checks/clock_resolution/clock_resolution +period_ns=$$period | grep -i '^clock resolution'; done

# STATUS TEST BESIDE THE GRADE'S CLOCK
# The bench repeats its reset cases over the common period of the two clocks and refuses one over
# 100 us; 7.8125 ns and 20 ns repeat only every 156.26 us. The status test therefore runs at the
# nearest periods on either side whose common period is short and at which no reset position of
# the test falls on a rising edge of clk_core: at 7.8 ns two of them do, and the bench's monitor
# then reads the outputs in the time step of the asynchronous clear, before it takes effect.
X128_STATUS_PERIODS = 7.75 7.84
.PHONY: x128-status
x128-status: x128-sources
	rm -rf $(X128)/status
	mkdir -p $(X128)/status
	python3 scripts/activity.py harness --out $(X128)/status
	@failed=0; for period in $(X128_STATUS_PERIODS); do \
	    log=$(X128)/status/status_$$period.log; \
	    $(X4_ASSERT_SIM) --top swd_tb $(subst $(X4_ASSERT),$(X128)/status,$(X4_ASSERT_MODELS)) $(X128_RTL) $(X128_SRC)/tb/swd_tb.sv \
	        +test=status +period_ns=$$period > $$log 2>&1; \
	    if grep -q '^BENCH PASS' $$log && ! grep -q 'assertion failed' $$log; then echo "test=status at $$period ns: pass"; \
	    else failed=$$((failed + 1)); echo "test=status at $$period ns: FAIL"; grep -m 3 -E 'assertion failed|^ERROR' $$log; fi; \
	done; \
	echo "STATUS TEST: $$failed of $(words $(X128_STATUS_PERIODS)) periods failed"; test $$failed -eq 0
