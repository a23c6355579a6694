# METAL-ONLY ECO, REVISION 2
# The ECO starts from the base's routed database, which make layout rebuilds from the frozen
# sources. Its RTL and bench are the frozen ones with the patches of eco/ applied to a copy.
ECO = build/swd_rev2
ECO_SRC = $(ECO)/src
ECO_PATCHES = eco/rtl.patch eco/tb.patch
ECO_REVISION = 2
ECO_RTL = $(addprefix $(ECO_SRC)/,$(RTL))
ECO_LAYOUT = $(abspath $(ECO))/layout
ECO_RESULTS = $(ECO_LAYOUT)/results/ihp-sg13g2/swd/rev2
ECO_REPORTS = $(ECO_LAYOUT)/reports/ihp-sg13g2/swd/rev2
ECO_FINAL = $(ECO)/final
ORFS_ECO = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
    WORK_HOME=$(ECO_LAYOUT) FLOW_VARIANT=rev2 OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(NUM_CORES)

.PHONY: eco eco-sources eco-synth

eco: $(ECO_FINAL)/swd.gds eco-synth

eco-sources: $(ECO_SRC)/design.json

eco-synth: eco-sources
	$(MAKE) --no-print-directory synth BUILD=$(ECO) RTL="$(ECO_RTL)"

# PATCHED SOURCES
# The copy's description names the copied files, so that sign-off reads the patched RTL and bench.
$(ECO)/sources.sha: FORCE
	$(call stamp,$(ECO_PATCHES) design.json $(RTL) $(wildcard tb/*.sv) scripts/eco_sources.py,)

$(ECO_SRC)/design.json: $(ECO)/sources.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	python3 scripts/eco_sources.py $(ECO_SRC)/design.json $(ECO_SRC)

# ECO ON THE ROUTED DATABASE
# A make of the ECO's own build folder (its synthesis, views or checks) has these as its base rules.
ifneq ($(BUILD),$(ECO))
# The edit and its routing write the flow's fill-stage database of a variant of its own; the
# flow's final report and GDS merge follow. The GDS is written again without its dates, so that
# a rebuild gives the same file.
$(ECO)/eco.sha: $(FINAL)/swd.gds FORCE
	$(call stamp,$(ORFS_RESULTS)/6_final.odb $(ORFS_RESULTS)/6_1_fill.sdc eco/rev2_edit.tcl eco/rev2_route.tcl \
	    $(FLOW_CONFIG) tools/eco.mk scripts/gds_without_dates.py,$(TOOL_VERSIONS) $(ECO_REVISION))

$(ECO_FINAL)/swd.gds: $(ECO)/eco.sha
	rm -rf $(ECO_LAYOUT) $(ECO_FINAL)
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_FINAL)
	cp $(ORFS_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	ECO_BASE_DB=$(ORFS_RESULTS)/6_final.odb ECO_RESULTS=$(ECO_RESULTS) ECO_REPORTS=$(ECO_REPORTS) \
	SWD_REVISION=$(ECO_REVISION) MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
	    $(LAYPNR) -exit -no_splash -threads $(NUM_CORES) eco/rev2_route.tcl > $(ECO_LAYOUT)/eco.log 2>&1 \
	    || { tail -20 $(ECO_LAYOUT)/eco.log; exit 1; }
	grep '^ECO:' $(ECO_LAYOUT)/eco.log
	$(ORFS_ECO) do-6_report do-gds > $(ECO_LAYOUT)/final.log 2>&1 || { tail -30 $(ECO_LAYOUT)/final.log; exit 1; }
	cp $(ECO_RESULTS)/6_final.def $(ECO_FINAL)/swd.def
	klayout -zz -r scripts/gds_without_dates.py -rd input=$(ECO_RESULTS)/6_final.gds -rd output=$(ECO_FINAL)/swd.gds \
	    > $(ECO_LAYOUT)/gds.log 2>&1 || { tail -5 $(ECO_LAYOUT)/gds.log; exit 1; }
	cp $(ECO_REPORTS)/eco_mapping.rpt $(ECO_FINAL)/eco_mapping.rpt
endif
