# FOUR-LANE DERIVATIVE swd_x4
# The derivative's sources are the frozen RTL and bench with the revision 2 patches, the
# derivative's own and the tracker port's applied to a copy. Its synthesis, layout and checks are the block's rules,
# made in a build folder of its own with the derivative's flow settings and sign-off level.
X4 = build/swd_x4
X4_SRC = $(X4)/src
X4_RELEASE_PATCHES = eco/rtl.patch eco/tb.patch x4/rtl.patch x4/tb.patch
X4_PATCHES = $(X4_RELEASE_PATCHES) $(TRACKER_PATCHES)
X4_RTL = $(addprefix $(X4_SRC)/,$(RTL))
# The fixed part lays out with the grade's settings (x4/tracker.mk) and the layout constraints that
# hold test_mode, as the grade does.
X4_SCRIPTS = flow/config.mk x4/config.mk x4_128/config.mk x4_128/tracker.mk $(sort $(wildcard x4/*.tcl x4_128/*.tcl))
X4_MAKE = $(MAKE) --no-print-directory BUILD=$(X4) RTL="$(X4_RTL)" FLOW_CONFIG=x4/tracker.mk GDS_WITHOUT_DATES=1 \
    FLOW_SCRIPTS="$(X4_SCRIPTS)" SIGNOFF_CONFIG=signoff/swd_x4.toml LAYOUT_SDC=$(X4)/synth/swd_layout.sdc \
    FLOOR_CONFIG=$(X4)/flow_config.mk FLOOR_PACKAGE=$(X4_SRC)/rtl/swd_pkg.sv

.PHONY: x4-sources x4-synth x4-place x4-layout x4-equivalence x4-early x4-check-floorplan x4-ci

x4-sources: $(X4_SRC)/design.json $(X4)/flow_config.mk

$(X4)/sources.sha: FORCE
	$(call stamp,$(X4_PATCHES) design.json $(RTL) $(wildcard tb/*.sv tb/unit/*.sv) scripts/eco_sources.py,)

$(X4_SRC)/design.json: $(X4)/sources.sha
	rm -rf $(X4_SRC)
	mkdir -p $(X4_SRC)
	cp -r rtl tb design.json $(X4_SRC)/
	for patch in $(X4_PATCHES); do patch -p1 -s -d $(X4_SRC) < $$patch || exit 1; done
	python3 scripts/eco_sources.py $(X4_SRC)/design.json $(X4_SRC) x4/tracker.mk

# The floorplan check reads one file of settings: the block's, then the derivative's and the
# grade's over them.
$(X4)/flow_config.mk: flow/config.mk x4/config.mk x4_128/config.mk x4_128/tracker.mk x4/tracker.mk
	mkdir -p $(@D)
	cat flow/config.mk x4/config.mk x4_128/config.mk x4_128/tracker.mk x4/tracker.mk > $@

x4-synth: x4-sources
	$(X4_MAKE) synth

x4-place: x4-sources
	$(X4_MAKE) place

x4-layout: x4-sources
	$(X4_MAKE) layout

x4-equivalence: x4-sources
	$(X4_MAKE) equivalence

x4-early: x4-sources
	$(X4_MAKE) early

x4-check-floorplan: x4-sources
	$(X4_MAKE) check-floorplan

# What CI runs of the derivative: its flow through global placement with the equivalence proof,
# the early sign-off and the floorplan check.
x4-ci: x4-sources
	$(X4_MAKE) synth
	$(X4_MAKE) place
	$(X4_MAKE) equivalence
	$(X4_MAKE) early
	$(X4_MAKE) check-floorplan

# ASSERTIONS
# The sign-off bench runs without the design's assertions, so every run of the derivative's bench
# runs again in the four-state simulator, which stops on a failed assertion. The clock gate and
# tie cells are the start check's own models, since the kit's gate delays the gated clock by a
# delta and its registers then take new data.
X4_ASSERT = $(X4)/assertions
X4_ASSERT_SIM = poppy sim --threads 1 --build-threads 2 -nospecify --timescale 1ns/1ps
X4_ASSERT_MODELS = $(X4_ASSERT)/clock_gate.v $(X4_ASSERT)/tie_cells.v \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v

# One run of every bench run in a folder, with the sources of a level: folder, sources, RTL.
define assertion_runs
	rm -rf $(1)
	mkdir -p $(1)
	python3 scripts/activity.py harness --out $(1)
	python3 -c 'import json; print("\n".join(json.load(open("$(2)/design.json"))["bench"]["plusargs"]))' > $(1)/runs.txt
	@failed=0; while read -r run; do \
	    log=$(1)/$$(echo $$run | tr ' +=' '_..').log; \
	    echo "$(X4_ASSERT_SIM) --top swd_tb $(subst $(X4_ASSERT),$(1),$(X4_ASSERT_MODELS)) $(3) $(2)/tb/swd_tb.sv $$run > $$log 2>&1"; \
	done < $(1)/runs.txt > $(1)/commands.txt; \
	xargs -P $(NUM_CORES) -I{} sh -c '{}' < $(1)/commands.txt; \
	while read -r run; do \
	    log=$(1)/$$(echo $$run | tr ' +=' '_..').log; \
	    if grep -q '^BENCH PASS' $$log && ! grep -q 'assertion failed' $$log; then echo "$$run: pass"; \
	    else failed=$$((failed + 1)); echo "$$run: FAIL"; grep -m 3 -A1 -E 'assertion failed|^ERROR' $$log; fi; \
	done < $(1)/runs.txt; \
	echo "ASSERTIONS: $$failed of $$(wc -l < $(1)/runs.txt) runs failed"; test $$failed -eq 0
endef

.PHONY: x4-assertions
x4-assertions: x4-sources
	$(call assertion_runs,$(X4_ASSERT),$(X4_SRC),$(X4_RTL))
