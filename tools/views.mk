# HAND-OFF VIEWS
# Every view comes from a copy of the final layout, since the flow may rewrite it meanwhile. The
# views take the layout as it stands and never rebuild it: make signoff comes first.
# The two-lane part hands over revision 2's layout; VIEWS_BUILD=build/swd gives release 1.1's.
VIEWS_BUILD ?= build/swd_rev2
VIEWS_FINAL = $(VIEWS_BUILD)/final
VIEWS_DIR ?= $(VIEWS_BUILD)/views
VIEWS_WORK = $(VIEWS_DIR)/work
VIEWS_THREADS ?= 3
VIEWS_SIGNOFF ?= build/signoff/$(notdir $(VIEWS_BUILD))
# The four-lane derivative's views (VIEWS_BUILD=build/swd_x4) take its own list of known model
# differences and its count of spare flops.
# The speed grade's (VIEWS_BUILD=build/swd_x4_128) take its own list and its constraints at
# 7.8125 ns.
VIEWS_X4 = $(filter %swd_x4,$(VIEWS_BUILD))
VIEWS_X128 = $(filter %swd_x4_128,$(VIEWS_BUILD))
VIEWS_KNOWN ?= $(if $(VIEWS_X128),x4_128/model_differences.tsv,$(if $(VIEWS_X4),x4/model_differences.tsv,scripts/model_differences.tsv))
VIEWS_SPARE_FLOPS ?= $(if $(VIEWS_X4)$(VIEWS_X128),66,55)
ifneq ($(VIEWS_X128),)
FUNC_SDC = x4_128/swd_func.sdc
endif
VIEWS_SLOW_CORNER = slow_1p08V_125C
VIEWS_FAST_CORNER = fast_1p32V_m40C
STA ?= sta

VIEWS_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
VIEWS_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
VIEWS_LEFS = $(VIEWS_PLATFORM)/lef/sg13g2_tech.lef $(VIEWS_PLATFORM)/lef/sg13g2_stdcell.lef \
    $(VIEWS_SRAM)/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
VIEWS_LIBS_slow = $(SLOW_LIB) $(SRAM_SLOW_LIB)
VIEWS_LIBS_fast = $(VIEWS_PLATFORM)/lib/sg13g2_stdcell_$(VIEWS_FAST_CORNER).lib \
    $(VIEWS_SRAM)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib
VIEWS_RUN = VIEWS_LEFS="$(VIEWS_LEFS)" VIEWS_DEF=$(VIEWS_WORK)/swd.def VIEWS_OUT=$(VIEWS_DIR) \
    VIEWS_SDC=$(VIEWS_WORK)/swd_models.sdc $(LAYPNR) -exit -no_splash -threads $(VIEWS_THREADS) tools/views.tcl

# Inputs of the checks, which a run on a damaged copy can replace
VIEWS_CHECK_SDC ?= $(VIEWS_DIR)
VIEWS_CHECK_MODELS ?= $(VIEWS_DIR)
VIEWS_CHECK_LEF ?= $(VIEWS_DIR)/swd.lef
VIEWS_CHECK_GDS ?= $(VIEWS_DIR)/swd.gds
VIEWS_CHECK_NETLIST ?= $(VIEWS_DIR)/swd.v

# Provenance: the commit, marked when the working tree differs from it
VIEWS_COMMIT := $(shell git rev-parse HEAD 2>/dev/null || echo unknown)$(if $(shell git status --porcelain --untracked-files=no 2>/dev/null), with uncommitted changes)

# One timing session: name, corner, constraints, whether they source sign-off's sdc.tcl, netlist,
# top, SPEF and any further library.
views_timing = TIMING_LIBS="$(VIEWS_LIBS_$(2)) $(8)" TIMING_SDC="$(3)" TIMING_SIGNOFF_SDC=$(4) TIMING_SINKS=$(4) TIMING_NETLIST=$(5) TIMING_TOP=$(6) TIMING_SPEF="$(7)" TIMING_OUT=$(VIEWS_WORK)/$(1).tsv $(STA) -no_splash -threads $(VIEWS_THREADS) -exit scripts/port_timing.tcl > $(VIEWS_WORK)/$(1).log 2>&1 || { tail -5 $(VIEWS_WORK)/$(1).log; exit 1; }

.PHONY: views check-views views-files views-sdc views-models views-abstract views-netlist views-scan

views: $(VIEWS_DIR)/SHA256SUMS
	$(MAKE) --no-print-directory check-views

$(VIEWS_DIR).sha: FORCE
	@test -f $(VIEWS_FINAL)/swd.def -a -f $(VIEWS_FINAL)/swd.gds || { echo "No final layout in $(VIEWS_FINAL)"; exit 1; }
	$(call stamp,$(VIEWS_FINAL)/swd.def $(VIEWS_FINAL)/swd.gds $(FUNC_SDC) $(SHIFT_SDC) \
	    tools/views.tcl tools/views.mk scripts/port_timing.tcl scripts/resolve_sdc.py \
	    $(wildcard $(VIEWS_SIGNOFF)/report.json),$(TOOL_VERSIONS) $(VIEWS_COMMIT))

# LAYOUT, PARASITICS, ABSTRACT AND NETLIST
# The parasitics are sign-off's own, taken only from a run of this layout. Its report gives the
# hash of the DEF and the GDS that it read.
$(VIEWS_DIR)/SHA256SUMS: $(VIEWS_DIR).sha
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_WORK)
	cp $(VIEWS_FINAL)/swd.def $(VIEWS_WORK)/swd.def
	cp $(VIEWS_FINAL)/swd.gds $(VIEWS_DIR)/swd.gds
	python3 -c 'import json, sys; inputs = json.load(open(sys.argv[1]))["inputs"]; \
	    print("\n".join(inputs.get(name, "none") + "  " + copy for name, copy in zip(sys.argv[2::2], sys.argv[3::2])))' \
	    $(VIEWS_SIGNOFF)/report.json $(VIEWS_FINAL)/swd.def $(VIEWS_WORK)/swd.def $(VIEWS_FINAL)/swd.gds $(VIEWS_DIR)/swd.gds \
	    > $(VIEWS_WORK)/signed.sha256 && sha256sum --check --strict $(VIEWS_WORK)/signed.sha256 \
	    || { echo "The sign-off run in $(VIEWS_SIGNOFF) is not of this layout: make signoff first"; exit 1; }
	cp $(VIEWS_SIGNOFF)/parasitics/$(VIEWS_SLOW_CORNER).spef $(VIEWS_DIR)/swd_slow.spef
	cp $(VIEWS_SIGNOFF)/parasitics/$(VIEWS_FAST_CORNER).spef $(VIEWS_DIR)/swd_fast.spef
	VIEWS_CORNER= VIEWS_LIBS= $(VIEWS_RUN) > $(VIEWS_WORK)/layout.log 2>&1 || { tail -20 $(VIEWS_WORK)/layout.log; exit 1; }
	python3 -c "import json, sys; report = json.load(open(sys.argv[1])); print('commit: ' + sys.argv[2]); \
	    print('sign-off verdict: ' + report['verdict']); \
	    [print('sign-off input ' + name + ': sha256 ' + report['inputs'].get(name, 'none')) for name in sys.argv[3:]]" \
	    $(VIEWS_SIGNOFF)/report.json "$(VIEWS_COMMIT)" $(VIEWS_FINAL)/swd.def $(VIEWS_FINAL)/swd.gds > $(VIEWS_DIR)/swd_views.txt
	echo "sign-off report: sha256 $$(sha256sum < $(VIEWS_SIGNOFF)/report.json | cut -d' ' -f1)" >> $(VIEWS_DIR)/swd_views.txt

# CONSTRAINTS
# Each mode is timed at each corner under its own constraints, which source sign-off's sdc.tcl.
# That session gives the clock arrival at every register, and the views' constraints then hold
# the resolved budgets and stand alone.
	$(call views_timing,reference_func_slow,slow,$(FUNC_SDC),1,$(VIEWS_DIR)/swd.v,swd,$(VIEWS_DIR)/swd_slow.spef)
	$(call views_timing,reference_func_fast,fast,$(FUNC_SDC),1,$(VIEWS_DIR)/swd.v,swd,$(VIEWS_DIR)/swd_fast.spef)
	$(call views_timing,reference_shift_slow,slow,$(SHIFT_SDC),1,$(VIEWS_DIR)/swd.v,swd,$(VIEWS_DIR)/swd_slow.spef)
	$(call views_timing,reference_shift_fast,fast,$(SHIFT_SDC),1,$(VIEWS_DIR)/swd.v,swd,$(VIEWS_DIR)/swd_fast.spef)
	for mode in func shift; do \
	    sdc=$(FUNC_SDC); test $$mode = shift && sdc=$(SHIFT_SDC); \
	    python3 scripts/resolve_sdc.py --sdc $$sdc \
	        --arrivals slow=$(VIEWS_WORK)/reference_$${mode}_slow.tsv fast=$(VIEWS_WORK)/reference_$${mode}_fast.tsv \
	        --stamp "Commit $(VIEWS_COMMIT). Layout and sign-off run: see swd_views.txt and SHA256SUMS." \
	        --out $(VIEWS_DIR)/swd_$$mode.sdc || exit 1; \
	done

# TIMING MODELS
# The models' constraints are the functional ones without set_driving_cell, because the model
# writer adds the driver of the clock port to every arc. Shift mode has no model: the chip times
# it flat, with the netlist, the SPEF and swd_shift.sdc.
	python3 scripts/resolve_sdc.py --sdc $(FUNC_SDC) --no-drivers \
	    --arrivals slow=$(VIEWS_WORK)/reference_func_slow.tsv fast=$(VIEWS_WORK)/reference_func_fast.tsv \
	    --out $(VIEWS_WORK)/swd_models.sdc
	VIEWS_CORNER=slow VIEWS_LIBS="$(VIEWS_LIBS_slow)" $(VIEWS_RUN) > $(VIEWS_WORK)/slow.log 2>&1 || { tail -20 $(VIEWS_WORK)/slow.log; exit 1; }
	VIEWS_CORNER=fast VIEWS_LIBS="$(VIEWS_LIBS_fast)" $(VIEWS_RUN) > $(VIEWS_WORK)/fast.log 2>&1 || { tail -20 $(VIEWS_WORK)/fast.log; exit 1; }
	grep -h 'unannotated\|WARNING' $(VIEWS_WORK)/slow.log $(VIEWS_WORK)/fast.log || true

# PROVENANCE
	sed -i "1i # Commit $(VIEWS_COMMIT). Layout and sign-off run: see swd_views.txt and SHA256SUMS." $(VIEWS_DIR)/swd.lef
	sed -i "1i // Commit $(VIEWS_COMMIT). Layout and sign-off run: see swd_views.txt and SHA256SUMS." $(VIEWS_DIR)/swd.v
	sed -i "1i /* Commit $(VIEWS_COMMIT). Layout and sign-off run: see swd_views.txt and SHA256SUMS. */" \
	    $(VIEWS_DIR)/swd_slow.lib $(VIEWS_DIR)/swd_fast.lib
	cd $(VIEWS_DIR) && sha256sum swd_views.txt swd.gds swd.lef swd.v swd_func.sdc swd_shift.sdc swd_slow.lib swd_fast.lib \
	    swd_slow.spef swd_fast.spef > SHA256SUMS.new && mv SHA256SUMS.new SHA256SUMS

# CHECKS
# Every check runs, and the last line counts the failures.
VIEWS_CHECKS = files sdc models abstract netlist scan

check-views:
	@failed=0; for check in $(VIEWS_CHECKS); do \
	    $(MAKE) --no-print-directory views-$$check || { failed=$$((failed + 1)); echo "VIEWS CHECK FAILED: $$check"; }; \
	done; \
	echo "VIEWS CHECKS: $$failed of $(words $(VIEWS_CHECKS)) failed"; test $$failed -eq 0

views-files:
	python3 scripts/check_views.py --views $(VIEWS_DIR)

# Each mode's resolved constraints are read alone at both corners, and every port's slack is held
# to sign-off's and to that of the original constraints within 10 ps.
views-sdc:
	$(call views_timing,check_func_slow,slow,$(VIEWS_CHECK_SDC)/swd_func.sdc,0,$(VIEWS_DIR)/swd.v,swd,$(VIEWS_DIR)/swd_slow.spef)
	$(call views_timing,check_func_fast,fast,$(VIEWS_CHECK_SDC)/swd_func.sdc,0,$(VIEWS_DIR)/swd.v,swd,$(VIEWS_DIR)/swd_fast.spef)
	$(call views_timing,check_shift_slow,slow,$(VIEWS_CHECK_SDC)/swd_shift.sdc,0,$(VIEWS_DIR)/swd.v,swd,$(VIEWS_DIR)/swd_slow.spef)
	$(call views_timing,check_shift_fast,fast,$(VIEWS_CHECK_SDC)/swd_shift.sdc,0,$(VIEWS_DIR)/swd.v,swd,$(VIEWS_DIR)/swd_fast.spef)
	python3 scripts/compare_port_slack.py --signoff $(VIEWS_SIGNOFF)/timing --work $(VIEWS_WORK) \
	    --corners slow=$(VIEWS_SLOW_CORNER) fast=$(VIEWS_FAST_CORNER)

# The block as the chip sees it, once flat and once as its model, under the same budgets. The
# budgets hold each corner's mean arrival as numbers, since the model has no inner pin.
# Table interpolation leaves a few picoseconds where the pin's wire to its first cell is short
# (under 10 ps on every such port at both corners), so 10 ps is the tolerance. Differences that
# the model cannot avoid stand in scripts/model_differences.tsv (x4/model_differences.tsv for the derivative) with their bounds and reasons.
views-models:
	for corner in slow fast; do \
	    python3 scripts/resolve_sdc.py --sdc $(FUNC_SDC) --numbers $$corner \
	        --arrivals slow=$(VIEWS_WORK)/reference_func_slow.tsv fast=$(VIEWS_WORK)/reference_func_fast.tsv \
	        --out $(VIEWS_WORK)/chip_$$corner.sdc || exit 1; \
	done
	python3 scripts/compare_models.py wrapper --netlist $(VIEWS_DIR)/swd.v --out $(VIEWS_WORK)/swd_chip.v
	$(call views_timing,flat_slow,slow,$(VIEWS_WORK)/chip_slow.sdc,0,$(VIEWS_DIR)/swd.v,swd,$(VIEWS_DIR)/swd_slow.spef)
	$(call views_timing,flat_fast,fast,$(VIEWS_WORK)/chip_fast.sdc,0,$(VIEWS_DIR)/swd.v,swd,$(VIEWS_DIR)/swd_fast.spef)
	$(call views_timing,model_slow,slow,$(VIEWS_WORK)/chip_slow.sdc,0,$(VIEWS_WORK)/swd_chip.v,swd_chip,,$(VIEWS_CHECK_MODELS)/swd_slow.lib)
	$(call views_timing,model_fast,fast,$(VIEWS_WORK)/chip_fast.sdc,0,$(VIEWS_WORK)/swd_chip.v,swd_chip,,$(VIEWS_CHECK_MODELS)/swd_fast.lib)
	python3 scripts/compare_models.py compare --work $(VIEWS_WORK) --known $(VIEWS_KNOWN)

views-abstract:
	$(PYTHON_EXE) scripts/check_abstract.py --lef $(VIEWS_CHECK_LEF) --gds $(VIEWS_CHECK_GDS)

# The hand-off netlist against sign-off's netlist of the same layout, register by register. The
# checker refuses links and inputs in its own folder.
views-netlist:
	eq=$$(cd $(VIEWS_DIR) && pwd -P)/eqcheck && rm -rf $$eq && mkdir -p $$eq/in \
	    && cp $(VIEWS_SIGNOFF)/layout/final.v $$eq/in/signoff.v && cp $(VIEWS_CHECK_NETLIST) $$eq/in/swd.v \
	    && sed -e 's|@SLOW_LIB@|$(SLOW_LIB)|' -e 's|@SRAM_SLOW_LIB@|$(SRAM_SLOW_LIB)|' \
	        -e 's|@THREADS@|$(VIEWS_THREADS)|' tools/eqcheck_views.yaml > $$eq/job.yaml || exit 1; \
	cd $$eq && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	    grep -h 'Verdict' eqcheck.out || tail -5 eqcheck.out; test $$status -eq 0

views-scan:
	$(MAKE) --no-print-directory own-scan OWN=$(VIEWS_WORK)/own OWN_NETLIST=$(VIEWS_CHECK_NETLIST) OWN_THREADS=$(VIEWS_THREADS) \
	    OWN_SPARE_FLOPS=$(VIEWS_SPARE_FLOPS)
