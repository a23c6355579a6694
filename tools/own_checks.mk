# OWN CHECKS
# Every input is a make variable, so that each check runs on any layout. The layout is copied
# first, since the flow may rewrite it while the checks run.
OWN ?= build/own
OWN_DEF ?= $(BUILD)/final/swd.def
OWN_PLACED_DEF ?= $(BUILD)/place/swd.def
OWN_SYNTH_NETLIST ?= $(BUILD)/synth/swd.v
OWN_TB ?= tb
OWN_PKG ?= $(firstword $(filter rtl/swd_pkg.sv %/rtl/swd_pkg.sv,$(RTL)))
OWN_CONFIG ?= $(FLOW_CONFIG)
OWN_SPARE_FLOPS ?= 55
OWN_LAYOUT = $(OWN)/layout
OWN_NETLIST ?= $(OWN_LAYOUT)/swd.v
OWN_THREADS ?= 2
# make signoff runs the own checks of up to four levels side by side, each building one simulation
# at a time, so four compile jobs a level fill the 15 cores without crowding them.
OWN_BUILD_JOBS ?= 4
OWN_LEAD_SLOW ?= 0.6
OWN_LEAD_FAST ?= 0.3
# The core clock period of the netlist runs, so that activity per second is the level's own.
OWN_PERIOD ?= 8.68

POPPY ?= poppy
OPENROAD ?= openroad
VERILATOR ?= verilator
YOSYS ?= yosys

OWN_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
OWN_CELL_MODELS = $(OWN_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v -v $(OWN_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
OWN_SRAM_MODELS = $(OWN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(OWN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
OWN_TYPICAL_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
OWN_SIM = $(POPPY) sim --threads 1 --build-threads $(OWN_THREADS) -nospecify --timescale 1ns/1ps
OWN_OPENROAD = $(OPENROAD) -no_splash -threads $(OWN_THREADS) -exit

.PHONY: own-checks own-checks-rev2 own-checks-x4 own-checks-x128 own-revision own-layout own-clocks own-scan own-xcheck own-power own-start

# Every check runs, and the last line counts the failures.
OWN_STEPS = layout clocks scan xcheck power start

own-checks:
	@failed=0; for step in $(OWN_STEPS); do \
	    $(MAKE) --no-print-directory own-$$step || { failed=$$((failed + 1)); echo "OWN CHECK FAILED: $$step"; }; \
	done; \
	echo "OWN CHECKS: $$failed of $(words $(OWN_STEPS)) failed"; test $$failed -eq 0

# OWN CHECKS OF THE TWO-LANE PART, REVISION 2
# The same checks on the revision 2 layout, with its patched RTL and bench. Its folder is OWN when
# given on the command line, else OWN_REV2.
OWN_REV2 ?= $(if $(filter command line,$(origin OWN)),$(OWN),build/own_rev2)

own-checks-rev2:
	@for input in $(ECO_FINAL)/swd.def $(ECO)/place/swd.def $(ECO)/synth/swd.v $(ECO_SRC)/tb/swd_tb.sv $(ECO_SRC)/rtl/swd_pkg.sv; do \
	    test -f $$input || { echo "OWN CHECKS FAIL: no $$input, revision 2 is not built (make rev2-layout)"; exit 1; }; \
	done
	$(MAKE) --no-print-directory own-checks BUILD=$(ECO) OWN=$(OWN_REV2) RTL="$(ECO_RTL)" OWN_TB=$(ECO_SRC)/tb

# OWN CHECKS OF THE FOUR-LANE DERIVATIVE
# The same checks on the derivative's layout, with its patched RTL and bench and its merged flow
# settings, and its own count of spare clusters. Its folder is OWN when given on the command line,
# else OWN_X4.
OWN_X4 ?= $(if $(filter command line,$(origin OWN)),$(OWN),build/own_x4)

own-checks-x4:
	@for input in $(X4)/final/swd.def $(X4)/place/swd.def $(X4)/synth/swd.v $(X4_SRC)/tb/swd_tb.sv $(X4)/flow_config.mk; do \
	    test -f $$input || { echo "OWN CHECKS FAIL: no $$input, the derivative is not built (make x4-layout)"; exit 1; }; \
	done
	$(MAKE) --no-print-directory own-checks BUILD=$(X4) OWN=$(OWN_X4) RTL="$(X4_RTL)" OWN_TB=$(X4_SRC)/tb \
	    FLOW_CONFIG=x4/tracker.mk OWN_CONFIG=$(X4)/flow_config.mk OWN_SPARE_FLOPS=66 OWN_STEPS="$(OWN_STEPS) revision"

# OWN CHECKS OF THE SPEED GRADE
# The four-lane part's checks on the grade's layout, with its constraints and clock period. Its
# folder is OWN when given on the command line, else OWN_X128.
OWN_X128 ?= $(if $(filter command line,$(origin OWN)),$(OWN),build/own_x4_128)

own-checks-x128:
	@for input in $(X128)/final/swd.def $(X128)/place/swd.def $(X128)/synth/swd.v $(X128_SRC)/tb/swd_tb.sv $(X128)/flow_config.mk; do \
	    test -f $$input || { echo "OWN CHECKS FAIL: no $$input, the grade is not built (make x128-layout)"; exit 1; }; \
	done
	$(MAKE) --no-print-directory own-checks BUILD=$(X128) OWN=$(OWN_X128) RTL="$(X128_RTL)" OWN_TB=$(X128_SRC)/tb \
	    FLOW_CONFIG=x4_128/tracker.mk OWN_CONFIG=$(X128)/flow_config.mk OWN_SPARE_FLOPS=66 \
	    FUNC_SDC=$(X128_SDC) OWN_PERIOD=$(X128_PERIOD) OWN_STEPS="$(OWN_STEPS) revision"

# FREE METAL2 AT THE REVISION PAIRS
# Only the derivative keeps a track free at each pair (DR-35), so only its own checks run this.
own-revision:
	python3 scripts/revision_tracks.py --def $(OWN_DEF) --package $(OWN_PKG) \
	    --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef

# LAYOUT WITH PLAIN NAMES
$(OWN)/layout.sha: FORCE
	@test -f $(OWN_DEF) || { echo "OWN CHECK FAIL: no layout at $(OWN_DEF)"; exit 1; }
	$(call stamp,$(OWN_DEF) scripts/prepare_layout.tcl,$(OWN_DEF))

$(OWN_LAYOUT)/swd.spef: $(OWN)/layout.sha
	rm -rf $(OWN_LAYOUT)
	mkdir -p $(OWN_LAYOUT)
	cp $(OWN_DEF) $(OWN_LAYOUT)/final.def
	LAYOUT_DEF=$(OWN_LAYOUT)/final.def LAYOUT_OUT=$(OWN_LAYOUT) \
	    $(OWN_OPENROAD) scripts/prepare_layout.tcl > $(OWN_LAYOUT)/prepare.log 2>&1 \
	    || { tail -5 $(OWN_LAYOUT)/prepare.log; exit 1; }
	tail -1 $(OWN_LAYOUT)/prepare.log

$(OWN_LAYOUT)/swd.v: $(OWN_LAYOUT)/swd.spef

# UTILIZATION, PIN SIDES, ROUTING LAYERS
own-layout: $(OWN_LAYOUT)/swd.spef
	@test -n "$(OWN_PKG)" || { echo "LAYOUT CHECK FAIL: no rtl/swd_pkg.sv among the RTL files"; exit 1; }
	python3 scripts/layout_checks.py --placed $(OWN_PLACED_DEF) --def $(OWN_LAYOUT)/final.def --config $(OWN_CONFIG) \
	    --package $(OWN_PKG) --work $(OWN_LAYOUT)

# PORT REGISTER SKEW AND SRAM CLOCK
# Functional ports and the SRAM clock in func, the chain ends in shift.
own-clocks: $(OWN_LAYOUT)/swd.spef
	CLOCK_DEF=$(OWN_LAYOUT)/swd.def CLOCK_SPEF=$(OWN_LAYOUT)/swd.spef CLOCK_NAMES=$(OWN_LAYOUT)/names.txt CLOCK_SDC=$(FUNC_SDC) \
	CLOCK_PORTS="trk_* res_* reg_* bist_*" CLOCK_SRAM=1 CLOCK_LEAD_SLOW=$(OWN_LEAD_SLOW) CLOCK_LEAD_FAST=$(OWN_LEAD_FAST) \
	    $(OWN_OPENROAD) scripts/clock_checks.tcl > $(OWN)/clocks_func.log 2>&1; status=$$?; \
	    grep -E '^(PASS|FAIL|CLOCK CHECK)' $(OWN)/clocks_func.log || tail -5 $(OWN)/clocks_func.log; test $$status -eq 0
	CLOCK_DEF=$(OWN_LAYOUT)/swd.def CLOCK_SPEF=$(OWN_LAYOUT)/swd.spef CLOCK_NAMES=$(OWN_LAYOUT)/names.txt CLOCK_SDC=$(SHIFT_SDC) \
	CLOCK_PORTS="scan_in* scan_out*" CLOCK_SRAM=0 \
	    $(OWN_OPENROAD) scripts/clock_checks.tcl > $(OWN)/clocks_shift.log 2>&1; status=$$?; \
	    grep -E '^(PASS|FAIL|CLOCK CHECK)' $(OWN)/clocks_shift.log || tail -5 $(OWN)/clocks_shift.log; test $$status -eq 0

# SCAN SHIFT
# The chain trace gives the bench each chain's length, and the bench checks it bit for bit.
own-scan: $(OWN_NETLIST)
	mkdir -p $(OWN)/scan
	python3 scripts/scan_chains.py $(OWN_NETLIST) --spare-flops $(OWN_SPARE_FLOPS) --plusargs $(OWN)/scan/chains.args
	$(OWN_SIM) --top scan_shift_tb $(OWN_CELL_MODELS) $(OWN_SRAM_MODELS) $(OWN_NETLIST) $(OWN_TB)/scan_shift_tb.sv \
	    $$(cat $(OWN)/scan/chains.args) > $(OWN)/scan/shift.log 2>&1; status=$$?; \
	    grep -E '^chain|^SCAN SHIFT' $(OWN)/scan/shift.log || tail -5 $(OWN)/scan/shift.log; test $$status -eq 0

# FOUR-STATE RESET CHECK
# The RTL instantiates the kit's clock gate, so both runs take the kit's cell models.
own-xcheck:
	mkdir -p $(OWN)/xcheck
	$(OWN_SIM) --top xcheck_tb $(OWN_CELL_MODELS) $(OWN_SRAM_MODELS) $(RTL) $(OWN_TB)/xcheck_tb.sv > $(OWN)/xcheck/rtl.log 2>&1; status=$$?; \
	    echo "RTL: $$(grep '^XCHECK' $(OWN)/xcheck/rtl.log || tail -3 $(OWN)/xcheck/rtl.log)"; test $$status -eq 0
	@test -f $(OWN_SYNTH_NETLIST) || { echo "XCHECK FAIL: no netlist at $(OWN_SYNTH_NETLIST)"; exit 1; }
	$(OWN_SIM) --top xcheck_tb $(OWN_CELL_MODELS) $(OWN_SRAM_MODELS) $(OWN_SYNTH_NETLIST) $(OWN_TB)/xcheck_tb.sv > $(OWN)/xcheck/netlist.log 2>&1; status=$$?; \
	    echo "netlist: $$(grep '^XCHECK' $(OWN)/xcheck/netlist.log || tail -3 $(OWN)/xcheck/netlist.log)"; test $$status -eq 0

# IDLE POWER
# The bench's workload runs on the layout's netlist three times: once whole, for its windows, then
# once up to the end of each window with the activity recorded over that window alone. The kit's
# cell models hold primitives that this simulator does not take, so the cells come from Liberty.
OWN_POWER = $(OWN)/power
OWN_GATES = $(OWN_POWER)/obj/swd_gates
OWN_WORKLOAD = $(OWN_GATES) +test=workload +period_ns=$(OWN_PERIOD) +verilator+rand+reset+2
# Every split file is compiled on its own (no groups). The bench's main process stays one C++
# function of about 140,000 lines, on which the compiler's points-to analysis took three quarters
# of 40 minutes; without it the netlist build took 16 minutes instead of 46, with the same results.
OWN_VERILATOR_SPLIT = --output-split 20000 --output-split-cfuncs 20000 --output-groups 0 --build-jobs $(OWN_BUILD_JOBS) \
    -CFLAGS -fno-tree-pta

$(OWN_POWER)/cells.v: $(OWN_TYPICAL_LIB)
	mkdir -p $(OWN_POWER)
	$(YOSYS) -q -p "read_liberty -ignore_miss_func $(OWN_TYPICAL_LIB); write_verilog -noattr $@" > $(OWN_POWER)/cells.log 2>&1 \
	    || { tail -5 $(OWN_POWER)/cells.log; exit 1; }

$(OWN_GATES): $(OWN_LAYOUT)/swd.v $(OWN_POWER)/cells.v $(OWN_TB)/swd_tb.sv $(OWN_TB)/reset_watch.sv $(OWN_PKG) scripts/activity.py
	python3 scripts/activity.py harness --out $(OWN_POWER)
	$(VERILATOR) --binary --timing -j $(OWN_THREADS) $(OWN_VERILATOR_SPLIT) -O1 \
	    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --timescale 1ns/1ps \
	    --x-initial unique --x-assign unique --trace-saif --trace-underscore \
	    --top-module activity_window -Mdir $(OWN_POWER)/obj -o swd_gates \
	    $(OWN_PKG) $(OWN_POWER)/cells.v $(OWN_POWER)/clock_gate.v $(OWN_SRAM_MODELS) $(OWN_LAYOUT)/swd.v \
	    $(OWN_TB)/swd_tb.sv $(OWN_TB)/reset_watch.sv $(OWN_POWER)/activity_window.sv > $(OWN_POWER)/build.log 2>&1 \
	    || { grep -m 10 '%Error' $(OWN_POWER)/build.log; exit 1; }

own-power: $(OWN_GATES)
	$(OWN_WORKLOAD) > $(OWN_POWER)/workload.log 2>&1; status=$$?; \
	    grep -E '^FIGURE|^BENCH' $(OWN_POWER)/workload.log; test $$status -eq 0 && grep -q '^BENCH PASS' $(OWN_POWER)/workload.log
	for window in busy idle; do \
	    range=$$(python3 scripts/activity.py windows $(OWN_POWER)/workload.log $$window) || exit 1; \
	    $(OWN_WORKLOAD) $$range +window_file=$(OWN_POWER)/$$window.saif > $(OWN_POWER)/$$window.log 2>&1 || exit 1; \
	    grep -q '^WINDOW' $(OWN_POWER)/$$window.log || { tail -3 $(OWN_POWER)/$$window.log; exit 1; }; \
	done
	python3 scripts/idle_power.py --log $(OWN_POWER)/workload.log --saif $(OWN_POWER) \
	    --def $(OWN_LAYOUT)/swd.def --spef $(OWN_LAYOUT)/swd.spef --sdc $(FUNC_SDC) \
	    --scope activity_window/bench/dut --work $(OWN_POWER)

# RANDOM START
# The bench's start run from random start states, on the RTL and on the layout's netlist, whose
# flop cells carry a watch that fails any clear released away from the reset value.
OWN_START = $(OWN)/start
OWN_START_SEEDS ?= 1 2 3 4 5 6 7 8
OWN_RTL_BENCH = $(OWN_START)/obj/swd_rtl

$(OWN_RTL_BENCH): $(RTL) $(OWN_TB)/swd_tb.sv scripts/activity.py
	python3 scripts/activity.py harness --out $(OWN_START)
	$(VERILATOR) --binary --timing -j $(OWN_THREADS) $(OWN_VERILATOR_SPLIT) -O1 \
	    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --timescale 1ns/1ps \
	    --x-initial unique --x-assign unique --top-module swd_tb -Mdir $(OWN_START)/obj -o swd_rtl \
	    $(OWN_START)/clock_gate.v $(OWN_START)/tie_cells.v $(OWN_SRAM_MODELS) $(RTL) $(OWN_TB)/swd_tb.sv > $(OWN_START)/build.log 2>&1 \
	    || { grep -m 10 '%Error' $(OWN_START)/build.log; exit 1; }

own-start: $(OWN_RTL_BENCH) $(OWN_GATES)
	@failed=0; for seed in $(OWN_START_SEEDS); do \
	    start="+test=start +period_ns=$(OWN_PERIOD) +verilator+rand+reset+2 +verilator+seed+$$seed"; \
	    $(OWN_RTL_BENCH) $$start > $(OWN_START)/rtl_$$seed.log 2>&1; \
	    grep -q '^BENCH PASS' $(OWN_START)/rtl_$$seed.log || { failed=$$((failed + 1)); echo "seed $$seed RTL: fail"; }; \
	    $(OWN_GATES) $$start > $(OWN_START)/gates_$$seed.log 2>&1; \
	    { grep -q '^BENCH PASS' $(OWN_START)/gates_$$seed.log && grep -q '^RESET WATCH PASS' $(OWN_START)/gates_$$seed.log; } \
	        || { failed=$$((failed + 1)); echo "seed $$seed netlist: fail"; grep -m 3 -E '^RESET WATCH|^ERROR' $(OWN_START)/gates_$$seed.log; }; \
	done; \
	grep -h '^RESET WATCH' $(OWN_START)/gates_*.log | sort | uniq -c | head -3; \
	echo "START CHECK: $$failed failed runs over seeds $(OWN_START_SEEDS), RTL and netlist"; test $$failed -eq 0

# CLOCK BRANCHES
# A report for the closure record rather than a check, so it is not one of OWN_STEPS.
.PHONY: clock-branches
clock-branches: $(OWN_LAYOUT)/swd.spef
	rm -f $(OWN)/clock_branches.txt
	BRANCH_DEF=$(OWN_LAYOUT)/swd.def BRANCH_SPEF=$(OWN_LAYOUT)/swd.spef BRANCH_NAMES=$(OWN_LAYOUT)/names.txt \
	BRANCH_SDC=$(FUNC_SDC) $(OWN_OPENROAD) scripts/clock_branches.tcl > $(OWN)/clock_branches.log 2>&1; status=$$?; \
	    grep -E '^(FAIL|CLOCK BRANCHES)' $(OWN)/clock_branches.log || tail -5 $(OWN)/clock_branches.log; test $$status -eq 0
	sed -n '/^branch /,$$p' $(OWN)/clock_branches.log > $(OWN)/clock_branches.txt
	cat $(OWN)/clock_branches.txt
