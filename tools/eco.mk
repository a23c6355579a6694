# TWO-LANE PART, REVISION 2 WITH THE TRACKER PORT MENDED
# The frozen RTL and bench with the revision 2 patches and the tracker port's applied to a copy.
# Release 1.2 was a metal-only ECO of 1.1's routed database (eco/rev2_edit.tcl, eco/rev2_route.tcl);
# the mended part is a new layout of the patched RTL by the block's own rules, in a build folder
# of its own.
ECO = build/swd_rev2
ECO_SRC = $(ECO)/src
TRACKER_PATCHES = eco/tracker_rtl.patch eco/tracker_tb.patch
ECO_PATCHES = eco/rtl.patch eco/tb.patch $(TRACKER_PATCHES)
ECO_RTL = $(addprefix $(ECO_SRC)/,$(RTL))
ECO_FINAL = $(ECO)/final
REV2_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO) RTL="$(ECO_RTL)" GDS_WITHOUT_DATES=1 \
    SIGNOFF_CONFIG=signoff/swd_rev2.toml FLOOR_PACKAGE=$(ECO_SRC)/rtl/swd_pkg.sv

.PHONY: rev2-sources rev2-synth rev2-place rev2-layout rev2-equivalence rev2-early rev2-check-floorplan rev2-ci

rev2-sources: $(ECO_SRC)/design.json

# PATCHED SOURCES
# The copy's description names the copied files, so that sign-off reads the patched RTL and bench.
$(ECO)/sources.sha: FORCE
	$(call stamp,$(ECO_PATCHES) design.json $(RTL) $(wildcard tb/*.sv tb/unit/*.sv) scripts/eco_sources.py,)

$(ECO_SRC)/design.json: $(ECO)/sources.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	python3 scripts/eco_sources.py $(ECO_SRC)/design.json $(ECO_SRC)

rev2-synth: rev2-sources
	$(REV2_MAKE) synth

rev2-place: rev2-sources
	$(REV2_MAKE) place

rev2-layout: rev2-sources
	$(REV2_MAKE) layout

rev2-equivalence: rev2-sources
	$(REV2_MAKE) equivalence

rev2-early: rev2-sources
	$(REV2_MAKE) early

rev2-check-floorplan: rev2-sources
	$(REV2_MAKE) check-floorplan

# What CI runs of the part: its flow through global placement with the equivalence proof, the
# early sign-off and the floorplan check.
rev2-ci: rev2-sources
	$(REV2_MAKE) synth
	$(REV2_MAKE) place
	$(REV2_MAKE) equivalence
	$(REV2_MAKE) early
	$(REV2_MAKE) check-floorplan
