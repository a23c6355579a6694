# TOOLS
GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck
TOOL_VERSIONS = $(shell $(GATESYN) --version; $(LAYPNR) --version; $(EQCHECK) --version)

SLOW_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_SLOW_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib

# SYNTHESIS
# The reference for equivalence is written beside the netlist, from the same sources.
$(SYNTH)/swd.v: $(SYNTH)/inputs.sha $(SYNTH)/swd_flow.sdc
	rm -rf $(SYNTH)/stages $(SYNTH)/hints
	SYNTH_TOP=swd SYNTH_SOURCES="$(abspath $(RTL))" SYNTH_UNITS="$(UNITS)" \
	SYNTH_SDC=$(abspath $(SYNTH)/swd_flow.sdc) SYNTH_OUT=$(abspath $(SYNTH)) NUM_CORES=$(NUM_CORES) \
	$(GATESYN) tools/synth.tcl > $(SYNTH)/synth.log 2>&1 \
	    || { tail -20 $(SYNTH)/synth.log; exit 1; }
	$(GATESYN) ref --top swd --lib $(SLOW_LIB) --lib $(SRAM_SLOW_LIB) --remove-port scan_out \
	    --findings $(SYNTH)/ref.findings -o $(SYNTH)/ref.v $(abspath $(RTL)) > $(SYNTH)/ref.log 2>&1 \
	    || { tail -20 $(SYNTH)/ref.log; exit 1; }
	grep -E 'FLOW-040|SEQ-011' $(SYNTH)/synth.log

# Cells of each unit (module, instances, cells in all), buffers and ties included. Copies of a
# module that synthesis built apart (name$1) count with it.
$(SYNTH)/units.txt: $(SYNTH)/swd.v
	awk 'FNR == NR { if ($$0 ~ /^  [a-z]/ && $$NF == "(") count[$$1]++; next } \
	    /^=== / { unit = $$2 } \
	    /cells$$/ && unit != "" { n = (unit in count) ? count[unit] : 1; base = unit; sub(/\$$[0-9]+$$/, "", base); \
	        copies[base] += n; cells[base] += n * $$1; if (!(base in order)) order[base] = ++units; unit = "" } \
	    END { for (base in order) line[order[base]] = base " " copies[base] " " cells[base]; \
	        for (i = 1; i <= units; i++) print line[i] }' \
	    $(SYNTH)/swd.v $(SYNTH)/cell_usage.rpt > $@
	cat $@

# PLACEMENT
# The flow starts from the netlist and constraints above, and -o keeps it from synthesizing again.
ORFS_RESULTS = $(abspath $(PLACE))/results/ihp-sg13g2/swd/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
    WORK_HOME=$(abspath $(PLACE)) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(NUM_CORES) \
    SYNTH_NETLIST_FILES=$(abspath $(SYNTH)/swd.v) SDC_FILE=$(abspath $(LAYOUT_SDC)) \
    -o $(ORFS_RESULTS)/1_2_yosys.v -o $(ORFS_RESULTS)/1_2_yosys.sdc

$(PLACE)/swd.def: $(PLACE)/inputs.sha
	rm -rf $(PLACE)/results $(PLACE)/logs $(PLACE)/reports $(PLACE)/objects
	mkdir -p $(ORFS_RESULTS)
	cp $(SYNTH)/swd.v $(ORFS_RESULTS)/1_2_yosys.v
	cp $(LAYOUT_SDC) $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ORFS) place > $(PLACE)/flow.log 2>&1 || { tail -30 $(PLACE)/flow.log; exit 1; }
	if grep -h '\[WARNING STA-' $(PLACE)/logs/ihp-sg13g2/swd/base/*.log; then \
	    echo "Constraints name objects that the design lacks"; exit 1; fi
	cp $(ORFS_RESULTS)/3_place.def $@

# LAYOUT
# The clock tree, routing, the ECO step (the flow's fill stage), the final report and the GDS
# continue in the placement's work folder. The flow keeps no record of its settings, so the
# later stages are cleared first. With GDS_WITHOUT_DATES=1 the GDS is written again without its
# dates, so that a rebuild gives the same file; the released base keeps the merge's own GDS.
$(FINAL)/swd.gds: $(BUILD)/layout.sha
	$(ORFS) clean_cts clean_route clean_finish > /dev/null
	$(ORFS) finish > $(PLACE)/layout.log 2>&1 || { tail -30 $(PLACE)/layout.log; exit 1; }
	mkdir -p $(FINAL)
	cp $(ORFS_RESULTS)/6_final.def $(FINAL)/swd.def
ifeq ($(GDS_WITHOUT_DATES),1)
	klayout -zz -r scripts/gds_without_dates.py -rd input=$(ORFS_RESULTS)/6_final.gds -rd output=$(FINAL)/swd.gds \
	    > $(PLACE)/gds.log 2>&1 || { tail -5 $(PLACE)/gds.log; exit 1; }
else
	cp $(ORFS_RESULTS)/6_final.gds $(FINAL)/swd.gds
endif

# EQUIVALENCE
# The checker refuses links and inputs in its own folder, so it runs in the real build folder
# with its inputs one level below. The placed netlist loses its scan outputs, as the reference did.
EQ_DIR = $(realpath $(dir $(BUILD)))/$(notdir $(BUILD))/eqcheck

$(BUILD)/equivalence.sha: $(PLACE)/swd.def FORCE
	$(call stamp,$(PLACE)/swd.def $(SYNTH)/ref.v tools/eqcheck.yaml tools/eqcheck_netlist.tcl,$(TOOL_VERSIONS))

$(BUILD)/equivalence.passed: $(BUILD)/equivalence.sha
	rm -rf $@ $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	NETLIST_DB=$(ORFS_RESULTS)/3_place.odb NETLIST_OUT=$(EQ_DIR)/in/swd.v \
	$(LAYPNR) -exit -no_splash -threads $(NUM_CORES) tools/eqcheck_netlist.tcl > $(EQ_DIR)/netlist.log 2>&1 \
	    || { tail -20 $(EQ_DIR)/netlist.log; exit 1; }
	cp $(SYNTH)/ref.v $(SYNTH)/ref.v.boxes $(EQ_DIR)/in/
	cp -r $(SYNTH)/hints $(EQ_DIR)/in/hints
	sed -e 's|@SLOW_LIB@|$(SLOW_LIB)|' -e 's|@SRAM_SLOW_LIB@|$(SRAM_SLOW_LIB)|' \
	    -e 's|@THREADS@|$(NUM_CORES)|' tools/eqcheck.yaml > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	    grep -h 'Verdict' $(EQ_DIR)/eqcheck.out; test $$status -eq 0
	touch $@
