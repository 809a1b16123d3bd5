# Simulator command lines for the testbench

SIM_THREADS ?= 4
SIM_BUILD ?= build/tb
SIM_PERIOD_NS ?= 10
SEED ?= 1

KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_MODELS = \
	$(KIT_REF)/sg13g2_io/verilog/sg13g2_io.v \
	$(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x32_c2_bm_bist.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v

# Design and bench files and the runs come from design.json
DESIGN_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
BENCH_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
# Each entry keeps all its plusargs, joined by commas, and is named as
# sign-off names its run (test=r7_resets,verilator+rand+reset+2)
BENCH_RUNS := $(shell python3 -c "import json; print(' '.join(a.replace(' ', ',') for a in json.load(open('design.json'))['bench']['plusargs']))")
run_args = $$(echo $$run | tr ',' ' ')
run_name = $$(echo $$run | sed 's/^+//; s/,+/,/g')

# Verilator: the pads' inout model needs ASSIGNIN off; long bench processes compile at -O1
VERILATOR_FLAGS = --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	-Wno-ASSIGNIN -Wno-MODDUP -Wno-UNOPTFLAT -Wno-ZERODLY -Wno-SPECIFYIGN -DFUNCTIONAL -DUNIT_DELAY= \
	--x-initial unique --x-assign unique --output-split-cfuncs 1000 -j $(SIM_THREADS) \
	--top-module sarmon_tb -o bench

$(SIM_BUILD)/verilator/bench: $(DESIGN_FILES) $(BENCH_FILES)
	@mkdir -p $(SIM_BUILD)/verilator
	verilator $(VERILATOR_FLAGS) --Mdir $(SIM_BUILD)/verilator -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	    $(KIT_MODELS) $(DESIGN_FILES) $(BENCH_FILES) > $(SIM_BUILD)/verilator/build.log 2>&1 \
	    || (tail -20 $(SIM_BUILD)/verilator/build.log; exit 1)

.PHONY: bench bench-run bench-poppy bench-poppy-run bench-poppy-random bench-headroom-fault

# Run every entry of design.json; the summary gives each run's verdict and CPU time
bench: $(SIM_BUILD)/verilator/bench
	@rm -f $(SIM_BUILD)/verilator/summary.txt
	@for run in $(BENCH_RUNS); do \
	    name=$(run_name); \
	    $(SIM_BUILD)/verilator/bench +verilator+seed+1 $(run_args) +period_ns=$(SIM_PERIOD_NS) \
	        > $(SIM_BUILD)/verilator/$$name.log 2>&1; \
	    verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(SIM_BUILD)/verilator/$$name.log | tail -1); \
	    seconds=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $(SIM_BUILD)/verilator/$$name.log); \
	    printf '%-40s %6s s  %s\n' $$name "$$seconds" "$${verdict:-no verdict}" | tee -a $(SIM_BUILD)/verilator/summary.txt; \
	done
	@awk '{ total += $$2 } END { printf "total cpu %.1f s\n", total }' $(SIM_BUILD)/verilator/summary.txt
	@! grep -qv 'BENCH PASS' $(SIM_BUILD)/verilator/summary.txt

bench-run: $(SIM_BUILD)/verilator/bench
	$(SIM_BUILD)/verilator/bench +verilator+seed+$(SEED) +test=$(RUN) $(SIM_ARGS) +period_ns=$(SIM_PERIOD_NS)

# Poppy compiles and runs in one step, in four states
POPPY_FLAGS = --top sarmon_tb --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= --threads $(SIM_THREADS) \
	--build-threads $(SIM_THREADS) --seed $(SEED)

$(SIM_BUILD)/poppy/files.f: $(DESIGN_FILES) $(BENCH_FILES)
	@mkdir -p $(SIM_BUILD)/poppy
	@printf '%s\n' $(KIT_MODELS) $(DESIGN_FILES) $(BENCH_FILES) > $@

bench-poppy: $(SIM_BUILD)/poppy/files.f
	@rm -f $(SIM_BUILD)/poppy/summary.txt
	@for run in $(BENCH_RUNS); do \
	    name=$(run_name); \
	    start=$$(date +%s.%N); \
	    poppy sim -f $(SIM_BUILD)/poppy/files.f $(POPPY_FLAGS) --cache $(SIM_BUILD)/poppy/cache \
	        $(run_args) +period_ns=$(SIM_PERIOD_NS) > $(SIM_BUILD)/poppy/$$name.log 2>&1; \
	    end=$$(date +%s.%N); \
	    verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(SIM_BUILD)/poppy/$$name.log | tail -1); \
	    printf '%-40s %6.1f s  %s\n' $$name $$(echo "$$end - $$start" | bc) "$${verdict:-no verdict}" \
	        | tee -a $(SIM_BUILD)/poppy/summary.txt; \
	done
	@! grep -qv 'BENCH PASS' $(SIM_BUILD)/poppy/summary.txt

bench-poppy-run: $(SIM_BUILD)/poppy/files.f
	poppy sim -f $(SIM_BUILD)/poppy/files.f $(POPPY_FLAGS) --cache $(SIM_BUILD)/poppy/cache \
	    +test=$(RUN) $(SIM_ARGS) +period_ns=$(SIM_PERIOD_NS)

# Random start state of every register and memory of the design
bench-poppy-random: $(SIM_BUILD)/poppy/files.f
	poppy sim -f $(SIM_BUILD)/poppy/files.f $(POPPY_FLAGS) --cache $(SIM_BUILD)/poppy/cache \
	    --two-state=random:$(SEED) --two-state-module sarmon_chip +test=$(RUN) $(SIM_ARGS) +period_ns=$(SIM_PERIOD_NS)

# Self-test on a u_headroom model with data bit 13 stuck at 0; only a run that sees bist_fail and fault bit 3 passes
FAULT_MODEL = tests/cases/sram_64x64_stuck_bit.sv
FAULT_KIT_MODELS = $(filter-out %/RM_IHPSG13_1P_64x64_c2_bm_bist.v,$(KIT_MODELS))

$(SIM_BUILD)/headroom_fault/bench: $(DESIGN_FILES) $(BENCH_FILES) $(FAULT_MODEL)
	@mkdir -p $(SIM_BUILD)/headroom_fault
	verilator $(VERILATOR_FLAGS) --Mdir $(SIM_BUILD)/headroom_fault -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	    $(FAULT_KIT_MODELS) $(FAULT_MODEL) $(DESIGN_FILES) $(BENCH_FILES) > $(SIM_BUILD)/headroom_fault/build.log 2>&1 \
	    || (tail -20 $(SIM_BUILD)/headroom_fault/build.log; exit 1)

bench-headroom-fault: $(SIM_BUILD)/headroom_fault/bench
	@$(SIM_BUILD)/headroom_fault/bench +verilator+seed+1 +test=r6_r8_bist +bist_faults=08 +period_ns=$(SIM_PERIOD_NS) \
	    > $(SIM_BUILD)/headroom_fault/r6_r8_bist.log 2>&1; \
	grep -h 'stuck at\|BIST reads\|^BENCH' $(SIM_BUILD)/headroom_fault/r6_r8_bist.log; \
	test "$$(grep '^BENCH' $(SIM_BUILD)/headroom_fault/r6_r8_bist.log | tail -1)" = "BENCH PASS"

# Netlist simulations
# The scan shift, the memory self-test and the four-state reset check run on
# the layout's netlist with the kit's cell and SRAM models. Every register
# starts unknown. A run passes on exit 0 with its PASS line; each bad-input
# run passes only when its check fails for the planted reason.
NETLIST ?= build/flow/final.v
NETSIM_BUILD ?= build/netsim
NETSIM_THREADS ?= 2
NETSIM_FLAGS = --timescale 1ns/1ps -DFUNCTIONAL -nospecify --threads $(NETSIM_THREADS) --build-threads $(NETSIM_THREADS)
NETSIM_BENCH = tb/netlist_spi.sv

# $(call netsim,RUN,TOP,NETLIST,MODELS AND OPTIONS): log, exit status and wall time in NETSIM_BUILD
define netsim
	@test -f $(3) || { echo "$(1): no netlist $(3)"; exit 1; }
	@mkdir -p $(NETSIM_BUILD)
	@echo "$(1): $(3)"
	@start=$$(date +%s.%N); \
	{ poppy sim $(NETSIM_FLAGS) --top $(2) $(4) $(3) $(NETSIM_BENCH) +netlist=$(3) 2>&1; \
	    echo $$? > $(NETSIM_BUILD)/$(1).status; } | tee $(NETSIM_BUILD)/$(1).log; \
	printf '%s: %.1f s wall, exit %s\n' $(1) $$(echo "$$(date +%s.%N) - $$start" | bc) \
	    $$(cat $(NETSIM_BUILD)/$(1).status) | tee -a $(NETSIM_BUILD)/$(1).log
endef

# $(call netsim_passed,RUN,PASS LINE)
define netsim_passed
	@test "$$(cat $(NETSIM_BUILD)/$(1).status)" = 0 && grep -q '^$(2)$$' $(NETSIM_BUILD)/$(1).log \
	    || { echo "$(1): FAILED"; exit 1; }
endef

# $(call netsim_caught,RUN,FAIL LINE,ERROR PATTERN)
define netsim_caught
	@if test "$$(cat $(NETSIM_BUILD)/$(1).status)" != 0 && grep -q '^$(2)' $(NETSIM_BUILD)/$(1).log \
	    && grep -q '$(3)' $(NETSIM_BUILD)/$(1).log; then \
	    echo "$(1): the check failed the bad input, as it must"; \
	else \
	    echo "$(1): the check did not fail the bad input with '$(3)'"; exit 1; \
	fi
endef

.PHONY: sim-scan sim-bist-netlist sim-xcheck sim-scan-cut sim-bist-netlist-stuck sim-xcheck-no-reset

# Shift through every chain, traced from the netlist
sim-scan:
	$(call netsim,scan,netlist_scan_tb,$(NETLIST),$(KIT_MODELS) tb/netlist_scan.sv)
	$(call netsim_passed,scan,SCAN PASS)

# March C- started over SPI under core_reset
sim-bist-netlist:
	$(call netsim,bist,netlist_bist_tb,$(NETLIST),$(KIT_MODELS) tb/netlist_bist.sv)
	$(call netsim_passed,bist,BIST PASS)

# No control output unknown from rst_n on
sim-xcheck:
	$(call netsim,xcheck,netlist_xcheck_tb,$(NETLIST),$(KIT_MODELS) tb/netlist_xcheck.sv)
	$(call netsim_passed,xcheck,XCHECK PASS)

# A chain held at one flop's scan input
SCAN_CUT = tests/cases/netlist_scan_cut.sv

sim-scan-cut:
	$(call netsim,scan_cut,netlist_scan_tb,$(NETLIST),$(KIT_MODELS) $(SCAN_CUT) -DNETLIST_CASE=netlist_scan_cut tb/netlist_scan.sv)
	$(call netsim_caught,scan_cut,SCAN FAIL,ERROR: chain [0-9]*: tx_data)

# u_pred with one stuck cell
STUCK_MODEL = tests/cases/sram_1024x32_stuck_cell.sv
STUCK_KIT_MODELS = $(filter-out %/RM_IHPSG13_1P_1024x32_c2_bm_bist.v,$(KIT_MODELS))

sim-bist-netlist-stuck:
	$(call netsim,bist_stuck,netlist_bist_tb,$(NETLIST),$(STUCK_KIT_MODELS) $(STUCK_MODEL) tb/netlist_bist.sv)
	$(call netsim_caught,bist_stuck,BIST FAIL,ERROR: faults in u_pred$$)

# The veto_n flag register without its reset, edited into a copy of the netlist
NO_RESET_EDIT = tests/cases/netlist_veto_no_reset.sed

sim-xcheck-no-reset:
	@test -f $(NETLIST) || { echo "sim-xcheck-no-reset: no netlist $(NETLIST)"; exit 1; }
	@mkdir -p $(NETSIM_BUILD)
	sed -f $(NO_RESET_EDIT) $(NETLIST) > $(NETSIM_BUILD)/veto_no_reset.v
	@! cmp -s $(NETLIST) $(NETSIM_BUILD)/veto_no_reset.v || { echo "sim-xcheck-no-reset: the edit changed nothing"; exit 1; }
	$(call netsim,xcheck_no_reset,netlist_xcheck_tb,$(NETSIM_BUILD)/veto_no_reset.v,$(KIT_MODELS) tb/netlist_xcheck.sv)
	$(call netsim_caught,xcheck_no_reset,XCHECK FAIL,ERROR: veto_n is x)
