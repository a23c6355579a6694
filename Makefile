export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

BUILD ?= build/swd
SYNTH = $(BUILD)/synth
PLACE = $(BUILD)/place
FINAL = $(BUILD)/final
NUM_CORES ?= 8
FLOW_CONFIG ?= flow/config.mk
# A derivative's build names its own sign-off configuration, the flow settings that its
# configuration includes, and the merged settings and package that the floorplan check reads.
SIGNOFF_CONFIG ?= signoff/swd.toml
FLOW_SCRIPTS ?=
FLOOR_CONFIG ?= $(FLOW_CONFIG)
FLOOR_PACKAGE ?= rtl/swd_pkg.sv
# Constraints of the two modes. A speed grade names its own functional constraints.
FUNC_SDC ?= constraints/swd_func.sdc
SHIFT_SDC ?= constraints/swd_shift.sdc
# The constraints that placement and routing read, the flow's own unless a level names others.
LAYOUT_SDC ?= $(SYNTH)/swd_flow.sdc

# SOURCES
# The RTL list is the design description's, with the package first.
RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null \
    || echo rtl/swd_pkg.sv $(filter-out rtl/swd_pkg.sv,$(sort $(wildcard rtl/*.sv))))
UNITS ?= swd_loader swd_network swd_fft swd_peak swd_fit swd_regs swd_ctrl swd_bist swd_bist_stage swd_results swd_sram

# LAYOUT SCRIPTS
# Placement is redone only when its own scripts change, the clock tree and routing when theirs do.
PLACE_SCRIPTS = $(addprefix flow/,outline.tcl revision.tcl spares.tcl tracks.tcl scan.tcl floorplan.tcl pdn.tcl keepouts.tcl scan_chains.tcl pins.tcl placed.tcl fastroute.tcl)
LAYOUT_SCRIPTS = $(addprefix flow/,clock_gates.tcl clock_tree.tcl sram_lead.tcl global_route.tcl fill.tcl eco.tcl sram_clock.tcl)

.PHONY: all test ci x4-units synth place layout signoff equivalence early check-floorplan picture power-parts FORCE
all: place

include tools/tools.mk

# CONTENT STAMPS
# A stamp is rewritten only when the hash of its inputs changes, so a stage is redone after an
# edit of its inputs and not after a touch.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

$(SYNTH)/inputs.sha: FORCE
	$(call stamp,$(RTL) $(FUNC_SDC) tools/synth.tcl tools/tools.mk,$(TOOL_VERSIONS) $(UNITS))

$(PLACE)/inputs.sha: $(SYNTH)/swd.v $(LAYOUT_SDC) FORCE
	$(call stamp,$(SYNTH)/swd.v $(LAYOUT_SDC) $(FLOW_CONFIG) $(PLACE_SCRIPTS) $(FLOW_SCRIPTS) tools/tools.mk,$(TOOL_VERSIONS))

$(BUILD)/layout.sha: $(PLACE)/swd.def FORCE
	$(call stamp,$(PLACE)/swd.def $(FLOW_CONFIG) $(LAYOUT_SCRIPTS) $(FLOW_SCRIPTS) tools/tools.mk \
	    $(if $(filter 1,$(GDS_WITHOUT_DATES)),scripts/gds_without_dates.py),$(TOOL_VERSIONS))

$(BUILD)/early.sha: $(PLACE)/swd.def FORCE
	$(call stamp,$(PLACE)/swd.def $(FUNC_SDC) $(SHIFT_SDC) $(SIGNOFF_CONFIG) $(wildcard design.json),)

# CONSTRAINTS FOR THE FLOW
# The flow times scan_en and test_mode free, so that shift paths get their hold repair. Sign-off
# holds them by case analysis in each mode.
$(SYNTH)/swd_flow.sdc: $(SYNTH)/inputs.sha
	sed -e '/^set_case_analysis 0 \[get_ports \(test_mode\|scan_en\)\]/d' $(FUNC_SDC) > $@
	! grep -n 'set_case_analysis' $@

# The speed grade's layout holds test_mode at 0 as well. The pin only selects the reset pins
# past their synchronizers, a path that sign-off times in shift mode alone at 40 ns, and at the
# core clock the flow strung the reset tree into chains of 60 buffers to meet it.
$(SYNTH)/swd_layout.sdc: $(SYNTH)/swd_flow.sdc
	cp $< $@
	printf '\n# TEST MODE\n# Layout only: the reset bypass is timed in shift mode.\nset_case_analysis 0 [get_ports test_mode]\n' >> $@

# STAGES
synth: $(SYNTH)/swd.v $(SYNTH)/units.txt

place: $(PLACE)/swd.def

layout: $(FINAL)/swd.gds

equivalence: $(BUILD)/equivalence.passed

early: $(BUILD)/early.passed

$(BUILD)/early.passed: $(BUILD)/early.sha
	rm -f $@
	signoff run -j $(NUM_CORES) $(SIGNOFF_CONFIG) --early $(PLACE)/swd.def --out $(BUILD)/signoff_early > $(BUILD)/early.log 2>&1; status=$$?; \
	    tail -3 $(BUILD)/early.log; test $$status -eq 0
	touch $@

check-floorplan: $(PLACE)/swd.def
	python3 flow/check_floorplan.py --def $(PLACE)/swd.def --config $(FLOOR_CONFIG) --package $(FLOOR_PACKAGE)

picture: runs/swd_placed.png runs/swd_layout.png runs/swd_spares.png runs/swd_rev2_layout.png runs/swd_x4_layout.png runs/swd_x4_128_layout.png

runs/swd_placed.png: $(PLACE)/swd.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PLACE)/swd.def PICTURE_PNG=$@ \
	    openroad -no_splash -exit flow/picture.tcl > $(BUILD)/picture.log 2>&1 \
	    || { tail -20 $(BUILD)/picture.log; exit 1; }

runs/swd_layout.png: $(FINAL)/swd.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL)/swd.def PICTURE_PNG=$@ \
	    openroad -no_splash -exit flow/picture.tcl > $(BUILD)/picture_layout.log 2>&1 \
	    || { tail -20 $(BUILD)/picture_layout.log; exit 1; }

runs/swd_spares.png: $(FINAL)/swd.def $(FINAL)/swd.gds flow/picture_spares.py
	klayout -zz -r flow/picture_spares.py -rd gds=$(FINAL)/swd.gds -rd def=$(FINAL)/swd.def \
	    -rd lef=$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef -rd png=$@ > $(BUILD)/picture_spares.log 2>&1 \
	    || { tail -5 $(BUILD)/picture_spares.log; exit 1; }

# The four-lane derivative's final layout.
runs/swd_x4_layout.png: build/swd_x4/final/swd.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=build/swd_x4/final/swd.def PICTURE_PNG=$@ \
	    openroad -no_splash -exit flow/picture.tcl > build/swd_x4/picture_layout.log 2>&1 \
	    || { tail -20 build/swd_x4/picture_layout.log; exit 1; }

# The two-lane part's final layout, revision 2 with the tracker port mended.
runs/swd_rev2_layout.png: build/swd_rev2/final/swd.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=build/swd_rev2/final/swd.def PICTURE_PNG=$@ \
	    openroad -no_splash -exit flow/picture.tcl > build/swd_rev2/picture_layout.log 2>&1 \
	    || { tail -20 build/swd_rev2/picture_layout.log; exit 1; }

# The gcells that the flow's last global route left over the adjusted capacity, marked on the final
# layout around the area given (x0,y0,x1,y1 in um).
MAP_AREA ?= 1350,850,1650,1060
runs/global_route_map.png: $(FINAL)/swd.def $(FINAL)/swd.gds flow/picture_spares.py
	klayout -zz -r flow/picture_spares.py -rd gds=$(FINAL)/swd.gds -rd def=$(FINAL)/swd.def \
	    -rd lef=$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef -rd png=$@ -rd area=$(MAP_AREA) \
	    -rd congestion=$(PLACE)/reports/ihp-sg13g2/swd/base/congestion_post_recover_power.rpt > $(BUILD)/picture_map.log 2>&1 \
	    || { tail -5 $(BUILD)/picture_map.log; exit 1; }

# SIGN-OFF
# The four levels are built, the base, the two-lane part's revision 2, the four-lane derivative and
# its speed grade, and signed off side by side. The runs log to files and only their last lines are
# printed. The project's own checks of each layout follow, then the benches of the derivative and
# the grade with the design's assertions, the checks of their channel crossings, and the grade's
# outline and placement checks, and all must pass.
SIGNOFF_JOBS ?= 4
SIGNOFF_LEVELS = swd swd_rev2 swd_x4 swd_x4_128
OWN_CHECK_TARGETS = swd:own-checks swd_rev2:own-checks-rev2 swd_x4:own-checks-x4 swd_x4_128:own-checks-x128
LAYOUT_CHECK_TARGETS = x4-assertions x4-units x128-assertions x128-units x128-units-final x128-outline x128-placement \
    x128-port-cells x128-port-cells-case

signoff: $(FINAL)/swd.gds rev2-layout x4-layout x128-layout
	mkdir -p build/signoff
	@pids=""; for level in $(SIGNOFF_LEVELS); do \
	    signoff run -j $(SIGNOFF_JOBS) signoff/$$level.toml > build/signoff/$$level.log 2>&1 & pids="$$pids $$!"; \
	done; failed=0; for pid in $$pids; do wait $$pid || failed=$$((failed + 1)); done; \
	for level in $(SIGNOFF_LEVELS); do tail -5 build/signoff/$$level.log; done; \
	pids=""; for pair in $(OWN_CHECK_TARGETS); do \
	    $(MAKE) --no-print-directory $${pair#*:} > build/signoff/own_$${pair%%:*}.log 2>&1 & pids="$$pids $$!"; \
	done; for pid in $$pids; do wait $$pid || failed=$$((failed + 1)); done; \
	for level in $(SIGNOFF_LEVELS); do \
	    echo "$$level:"; grep -E '^(spares:|LAYOUT CHECK|CLOCK CHECK|SCAN|XCHECK|RTL:|netlist:|IDLE|START|REVISION|STATUS CHECK|OWN)' build/signoff/own_$$level.log; \
	done; \
	for check in $(LAYOUT_CHECK_TARGETS); do \
	    $(MAKE) --no-print-directory $$check > build/signoff/$$check.log 2>&1 || failed=$$((failed + 1)); \
	    echo "$$check:"; grep -E '^(ASSERTIONS|PASS|FAIL|OUTLINE CHECK|PLACEMENT CHECK|PORT CELLS)' build/signoff/$$check.log; \
	done; \
	echo "SIGNOFF TARGET: $$failed of $$(($(words $(SIGNOFF_LEVELS) $(OWN_CHECK_TARGETS) $(LAYOUT_CHECK_TARGETS)))) runs failed"; test $$failed -eq 0

# UNITS AND CHANNEL CROSSINGS OF THE DERIVATIVE
# A report for the floorplan record: where each unit stands on the placed layout, and which long
# nets across the channel have logic at an end. It fails while any has.
x4-units:
	python3 scripts/unit_floorplan.py $(X4)/place/swd.def

# CONTINUOUS INTEGRATION
# What CI runs after the bench, in this order.
ci:
	$(MAKE) synth
	$(MAKE) place
	$(MAKE) equivalence
	$(MAKE) early
	$(MAKE) check-floorplan

# TESTS
# The README's test command: model cases, the bench and its mutants through the sign-off
# command, then the flow checks above, and the revision 2 bench. Each step is counted, and the
# last line sums them up.
TEST_STEPS = cases model function ci rev2 x4 x128

test:
	@pass=0; fail=0; \
	for step in $(TEST_STEPS); do \
	    if $(MAKE) --no-print-directory test-$$step; then pass=$$((pass + 1)); \
	    else fail=$$((fail + 1)); echo "TEST STEP FAILED: $$step"; fi; \
	done; \
	echo "$$pass passed, $$fail failed"; test $$fail -eq 0

test-cases:
	python3 model/generate_cases.py --check

test-model:
	python3 model/check_model.py

test-function:
	signoff run -j $(NUM_CORES) signoff/swd.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_function

test-ci: ci

# The two-lane part's patched RTL and bench, and its flow through placement with the equivalence
# proof, the early sign-off and the floorplan check.
test-rev2: rev2-sources
	signoff run -j $(NUM_CORES) signoff/swd_rev2.toml --only lock,design,bench --out $(ECO)/signoff_bench
	$(MAKE) --no-print-directory rev2-ci

# The four-lane derivative's bench, its bench again with the design's assertions, and its flow
# through placement with the equivalence proof, the early sign-off, the floorplan check and the
# check of its channel crossings.
test-x4: x4-sources
	signoff run -j $(NUM_CORES) signoff/swd_x4.toml --only lock,design,bench --out $(X4)/signoff_bench
	$(MAKE) --no-print-directory x4-assertions
	$(MAKE) --no-print-directory x4-ci
	$(MAKE) --no-print-directory x4-units > $(X4)/units.log 2>&1; status=$$?; grep -E '^(PASS|FAIL)' $(X4)/units.log; test $$status -eq 0

# The speed grade's bench, its flow through placement with the equivalence proof, the early
# sign-off, the floorplan check and the check of its channel crossings by regions. The grade has
# no RTL patch of its own, so there are no mutants of one to run.
test-x128: x128-sources
	signoff run -j $(NUM_CORES) signoff/swd_x4_128.toml --only lock,design,bench --out $(X128)/signoff_bench
	$(MAKE) --no-print-directory x128-ci
	$(MAKE) --no-print-directory x128-units > $(X128)/units.log 2>&1; status=$$?; grep -E '^(PASS|FAIL)' $(X128)/units.log; test $$status -eq 0

include tools/own_checks.mk

# POWER BY PART
# A report after own-power: the power of each unit and of each clock's tree and gates, from the
# same layout and the same activity windows.
power-parts:
	@test -f $(OWN_POWER)/busy_window.saif -a -f $(OWN_POWER)/idle_window.saif || { echo "POWER PARTS FAIL: run make own-power first"; exit 1; }
	for window in busy idle; do \
	    POWER_DEF=$(OWN_LAYOUT)/swd.def POWER_SPEF=$(OWN_LAYOUT)/swd.spef POWER_SDC=$(FUNC_SDC) \
	    POWER_SAIF=$(OWN_POWER)/$$window\_window.saif POWER_SCOPE=activity_window/bench/dut POWER_NAMES=$(OWN_LAYOUT)/names.txt \
	        openroad -no_splash -threads 2 -exit scripts/power_parts.tcl > $(OWN_POWER)/parts_$$window.log 2>&1 \
	        || { tail -3 $(OWN_POWER)/parts_$$window.log; exit 1; }; \
	    grep '^PART' $(OWN_POWER)/parts_$$window.log | sed -e 's/^PART //' -e 's/ mW$$//' -e 's/  *\([0-9.]*\)$$/\t\1/' | sort > $(OWN_POWER)/parts_$$window.tsv; \
	done
	printf 'part\tfull load mW\tidle mW\n' > $(OWN)/power_parts.tsv
	join -t "$$(printf '\t')" $(OWN_POWER)/parts_busy.tsv $(OWN_POWER)/parts_idle.tsv >> $(OWN)/power_parts.tsv
	column -t -s "$$(printf '\t')" $(OWN)/power_parts.tsv
include tools/views.mk
include tools/eco.mk
include tools/x4.mk
include tools/x4_128.mk

# The speed grade's final layout.
runs/swd_x4_128_layout.png: build/swd_x4_128/final/swd.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=build/swd_x4_128/final/swd.def PICTURE_PNG=$@ \
	    openroad -no_splash -exit flow/picture.tcl > build/swd_x4_128/picture_layout.log 2>&1 \
	    || { tail -20 build/swd_x4_128/picture_layout.log; exit 1; }

# STRICT ANTENNA DECK
# The kit's antenna deck, made stricter at run time (scripts/strict_antenna_deck.py), on a level's
# final GDS; the sign-off command runs the kit's own. The short case is a gate on a long Metal1
# wire with no diode, on which the check must fail.
KLAYOUT ?= klayout
KLAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
ANTENNA_KIT_DECK = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
STRICT_ANTENNA_GDS ?= $(X128)/final/swd.gds
STRICT_ANTENNA_TOP ?= swd
STRICT_ANTENNA_OUT ?= $(dir $(patsubst %/,%,$(dir $(STRICT_ANTENNA_GDS))))antenna

.PHONY: strict-antenna strict-antenna-case
strict-antenna:
	test -f $(STRICT_ANTENNA_GDS) || { echo "STRICT ANTENNA FAIL: no $(STRICT_ANTENNA_GDS)"; exit 1; }
	rm -rf $(STRICT_ANTENNA_OUT)
	mkdir -p $(STRICT_ANTENNA_OUT)
	python3 scripts/strict_antenna_deck.py $(ANTENNA_KIT_DECK) $(STRICT_ANTENNA_OUT)/strict.drc
	$(KLAYOUT) -b -r $(STRICT_ANTENNA_OUT)/strict.drc -rd input=$(abspath $(STRICT_ANTENNA_GDS)) \
	    -rd topcell=$(STRICT_ANTENNA_TOP) -rd report=$(abspath $(STRICT_ANTENNA_OUT))/strict.lyrdb \
	    > $(STRICT_ANTENNA_OUT)/strict.log 2>&1 || { tail -5 $(STRICT_ANTENNA_OUT)/strict.log; exit 1; }
	python3 scripts/antenna_report.py $(STRICT_ANTENNA_OUT)/strict.lyrdb $(STRICT_ANTENNA_OUT)/strict.log

strict-antenna-case:
	mkdir -p build/antenna_case/final
	$(KLAYOUT_PYTHON) scripts/antenna_case.py build/antenna_case/final/case.gds
	! $(MAKE) --no-print-directory strict-antenna STRICT_ANTENNA_GDS=build/antenna_case/final/case.gds \
	    STRICT_ANTENNA_TOP=antenna_case
