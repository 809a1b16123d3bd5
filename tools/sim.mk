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

# Design and bench files, the bench's defines and the runs come from the
# design JSON, design.json unless DESIGN_JSON names another
# (DESIGN_JSON=build/sarmon4/design.json for the four-lane derivative)
DESIGN_JSON ?= design.json
DESIGN_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")
BENCH_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['bench']['files']))")
BENCH_DEFINES := $(shell python3 -c "import json; \
    print(' '.join('-D%s=%s' % item for item in json.load(open('$(DESIGN_JSON)'))['bench'].get('defines', {}).items()))")
# Each entry keeps all its plusargs, joined by commas, and is named as
# sign-off names its run (test=r7_resets,verilator+rand+reset+2)
BENCH_RUNS := $(shell python3 -c "import json; print(' '.join(a.replace(' ', ',') for a in json.load(open('$(DESIGN_JSON)'))['bench']['plusargs']))")
run_args = $$(echo $$run | tr ',' ' ')
run_name = $$(echo $$run | sed 's/^+//; s/,+/,/g')

# Verilator: the pads' inout model needs ASSIGNIN off; long bench processes compile at -O1
VERILATOR_FLAGS = --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	-Wno-ASSIGNIN -Wno-MODDUP -Wno-UNOPTFLAT -Wno-ZERODLY -Wno-SPECIFYIGN -DFUNCTIONAL -DUNIT_DELAY= $(BENCH_DEFINES) \
	--x-initial unique --x-assign unique --output-split-cfuncs 1000 -j $(SIM_THREADS) \
	--top-module sarmon_tb -o bench

$(SIM_BUILD)/verilator/bench: $(DESIGN_FILES) $(BENCH_FILES)
	@mkdir -p $(SIM_BUILD)/verilator
	verilator $(VERILATOR_FLAGS) --Mdir $(SIM_BUILD)/verilator -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	    $(KIT_MODELS) $(DESIGN_FILES) $(BENCH_FILES) > $(SIM_BUILD)/verilator/build.log 2>&1 \
	    || (tail -20 $(SIM_BUILD)/verilator/build.log; exit 1)

.PHONY: bench bench-run bench-poppy bench-poppy-run bench-poppy-random bench-headroom-fault bench-flag-phase-bad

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

# The simulator exits 0 after a failed run, so the verdict line decides
bench-run: $(SIM_BUILD)/verilator/bench
	$(SIM_BUILD)/verilator/bench +verilator+seed+$(SEED) +test=$(RUN) $(SIM_ARGS) +period_ns=$(SIM_PERIOD_NS) \
	    | tee $(SIM_BUILD)/verilator/$(RUN).run.log
	@grep -q '^BENCH PASS' $(SIM_BUILD)/verilator/$(RUN).run.log

# Poppy compiles and runs in one step, in four states
POPPY_FLAGS = --top sarmon_tb --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= $(BENCH_DEFINES) --threads $(SIM_THREADS) \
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

# Bench on a copy of the RTL whose flag divider is phased one edge late; only
# a run that fails on the flag phase passes
FLAG_PHASE_EDIT = tests/cases/flags_phase_late.sed
FLAG_PHASE_DIR = $(SIM_BUILD)/flag_phase_bad
FLAG_PHASE_SOURCE = $(filter %/flags.sv,$(DESIGN_FILES))
FLAG_PHASE_FILES = $(addprefix $(FLAG_PHASE_DIR)/rtl/,$(notdir $(DESIGN_FILES)))
FLAG_PHASE_RUN = r7_resets
FLAG_PHASE_ERROR = ERROR: south flags changed from [01]* to [01]* on edge [0-9]*, -*[0-9]* edges from the frame marker

$(FLAG_PHASE_DIR)/rtl.done: $(DESIGN_FILES) $(FLAG_PHASE_EDIT)
	@mkdir -p $(FLAG_PHASE_DIR)/rtl
	cp $(DESIGN_FILES) $(FLAG_PHASE_DIR)/rtl/
	sed -f $(FLAG_PHASE_EDIT) $(FLAG_PHASE_SOURCE) > $(FLAG_PHASE_DIR)/rtl/flags.sv
	@! cmp -s $(FLAG_PHASE_SOURCE) $(FLAG_PHASE_DIR)/rtl/flags.sv \
	    || { echo "bench-flag-phase-bad: the edit changed nothing"; exit 1; }
	@touch $@

$(FLAG_PHASE_DIR)/bench: $(FLAG_PHASE_DIR)/rtl.done $(BENCH_FILES)
	verilator $(VERILATOR_FLAGS) --Mdir $(FLAG_PHASE_DIR) -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	    $(KIT_MODELS) $(FLAG_PHASE_FILES) $(BENCH_FILES) > $(FLAG_PHASE_DIR)/build.log 2>&1 \
	    || (tail -20 $(FLAG_PHASE_DIR)/build.log; exit 1)

bench-flag-phase-bad: $(FLAG_PHASE_DIR)/bench
	@$(FLAG_PHASE_DIR)/bench +verilator+seed+1 +test=$(FLAG_PHASE_RUN) +period_ns=$(SIM_PERIOD_NS) \
	    > $(FLAG_PHASE_DIR)/$(FLAG_PHASE_RUN).log 2>&1; \
	grep -m 3 'ERROR' $(FLAG_PHASE_DIR)/$(FLAG_PHASE_RUN).log; \
	echo "$$(grep -c '$(FLAG_PHASE_ERROR)' $(FLAG_PHASE_DIR)/$(FLAG_PHASE_RUN).log) flag changes off the phase"; \
	grep '^BENCH' $(FLAG_PHASE_DIR)/$(FLAG_PHASE_RUN).log; \
	if grep -q '^BENCH FAIL' $(FLAG_PHASE_DIR)/$(FLAG_PHASE_RUN).log \
	    && grep -q '$(FLAG_PHASE_ERROR)' $(FLAG_PHASE_DIR)/$(FLAG_PHASE_RUN).log; then \
	    echo "bench-flag-phase-bad: the bench failed the late flag phase, as it must"; \
	else \
	    echo "bench-flag-phase-bad: the bench did not fail the late flag phase"; exit 1; \
	fi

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

# Netlist simulations with the routed delays
# The cell and pad models keep their specify blocks, so the SDF annotates
# them and a violated timing check turns the flop unknown. FUNCTIONAL takes
# the specify blocks out of the SRAM models alone, so that Poppy times each
# macro at its pins from the SDF. The kit's own specify block holds the BIST
# clock to A_DOUT path at 1 ns, which no Liberty arc replaces, and that path
# wins over the annotated A_CLK one because both pins share a clock net.
# The slow corner takes the SDF's maximum values, the fast corner its minimum.
NETSIM_SDF_FLAGS = --timescale 1ns/1ps -DFUNCTIONAL -tchk_xgen --threads $(NETSIM_THREADS) --build-threads $(NETSIM_THREADS)
SDF_CORNERS = slow fast
sdf_values_slow = max
sdf_values_fast = min

# $(call netsim_sdf,RUN,TOP,MODE,CORNER,MODELS AND OPTIONS): log, exit status, timing-check report and wall time
define netsim_sdf
	@test -f $(NETLIST) || { echo "$(1): no netlist $(NETLIST)"; exit 1; }
	@test -f $(NETSIM_BUILD)/sarmon_chip_$(3)_$(4).sdf || { echo "$(1): no SDF $(NETSIM_BUILD)/sarmon_chip_$(3)_$(4).sdf"; exit 1; }
	@echo "$(1): $(NETLIST) with $(NETSIM_BUILD)/sarmon_chip_$(3)_$(4).sdf, $(sdf_values_$(4)) values"
	@rm -f $(NETSIM_BUILD)/$(1).tchk
	@start=$$(date +%s.%N); \
	{ poppy sim $(NETSIM_SDF_FLAGS) --top $(2) -sdf $(sdf_values_$(4)):$(2).dut=$(NETSIM_BUILD)/sarmon_chip_$(3)_$(4).sdf \
	    -tchk_report $(NETSIM_BUILD)/$(1).tchk $(5) $(NETLIST) $(NETSIM_BENCH) +netlist=$(NETLIST) 2>&1; \
	    echo $$? > $(NETSIM_BUILD)/$(1).status; } | tee $(NETSIM_BUILD)/$(1).log; \
	printf '%s: %.1f s wall, exit %s\n' $(1) $$(echo "$$(date +%s.%N) - $$start" | bc) \
	    $$(cat $(NETSIM_BUILD)/$(1).status) | tee -a $(NETSIM_BUILD)/$(1).log
endef

# $(call netsim_annotated,RUN): every cell, path, timing check and macro of the SDF applied
# The only entries that may stay unapplied are the wires from an output
# pad's pad pin to its port, which have no delay and no load to carry one.
SDF_COMPLETE = \
	'cells ([1-9][0-9]*)/\1 matched \(0 not found, 0 CELLTYPE mismatch\)' \
	'IOPATH ([1-9][0-9]*) \(\1 applied\)' \
	'INTERCONNECT/PORT [0-9]+ \([1-9][0-9]* applied, 0 unresolved\)' \
	'TIMINGCHECK ([1-9][0-9]*) \(\1 applied\)' \
	'skipped constructs 0; parse errors 0;' \
	' 0 infeasible;' \
	'macro shells: ([1-9][0-9]*)/\1 matched'

define netsim_annotated
	@summary="$$(grep '^\[sdf\]' $(NETSIM_BUILD)/$(1).log)"; \
	short=0; \
	for pattern in $(SDF_COMPLETE); do \
	    printf '%s\n' "$$summary" | grep -Eq "$$pattern" \
	        || { printf "%s: SDF not fully applied, no '%s'\n" $(1) "$$pattern"; short=1; }; \
	done; \
	if grep -q 'entries were not applied' $(NETSIM_BUILD)/$(1).log; then \
	    grep 'entries were not applied' $(NETSIM_BUILD)/$(1).log; short=1; fi; \
	test $$short = 0 || { echo "$(1): FAILED"; exit 1; }; \
	echo "$(1): SDF applied to every cell, path, timing check and macro"
endef

# $(call netsim_timing_clean,RUN): timing checks ran and none was violated
define netsim_timing_clean
	@grep -q '^\[tchk\] timing checks (notifier x-injection ON' $(NETSIM_BUILD)/$(1).log \
	    || { echo "$(1): the timing checks did not run"; echo "$(1): FAILED"; exit 1; }
	@test -f $(NETSIM_BUILD)/$(1).tchk || { echo "$(1): no timing-check report"; echo "$(1): FAILED"; exit 1; }
	@violations=$$(tail -n +2 $(NETSIM_BUILD)/$(1).tchk | wc -l); \
	if test $$violations -ne 0; then \
	    echo "$(1): $$violations timing-check violations in $(NETSIM_BUILD)/$(1).tchk, the first:"; \
	    head -9 $(NETSIM_BUILD)/$(1).tchk; echo "$(1): FAILED"; exit 1; \
	fi; \
	echo "$(1): no timing-check violation"
endef

.PHONY: sim-scan-sdf sim-bist-sdf sim-scan-cut-sdf sim-bist-sdf-stuck \
    $(SDF_CORNERS:%=sim-scan-sdf-%) $(SDF_CORNERS:%=sim-bist-sdf-%)

# Shift at 20 MHz through every chain
sim-scan-sdf: $(SDF_CORNERS:%=sim-scan-sdf-%)

$(SDF_CORNERS:%=sim-scan-sdf-%): sim-scan-sdf-%:
	$(call netsim_sdf,scan_sdf_$*,netlist_scan_tb,shift,$*,$(KIT_MODELS) tb/netlist_scan.sv)
	$(call netsim_annotated,scan_sdf_$*)
	$(call netsim_timing_clean,scan_sdf_$*)
	$(call netsim_passed,scan_sdf_$*,SCAN PASS)

# March C- at 100 MHz
sim-bist-sdf: $(SDF_CORNERS:%=sim-bist-sdf-%)

$(SDF_CORNERS:%=sim-bist-sdf-%): sim-bist-sdf-%:
	$(call netsim_sdf,bist_sdf_$*,netlist_bist_tb,bist,$*,$(KIT_MODELS) tb/netlist_bist.sv)
	$(call netsim_annotated,bist_sdf_$*)
	$(call netsim_timing_clean,bist_sdf_$*)
	$(call netsim_passed,bist_sdf_$*,BIST PASS)

# The cut chain and the stuck cell with delays, at the fast corner
sim-scan-cut-sdf:
	$(call netsim_sdf,scan_cut_sdf,netlist_scan_tb,shift,fast,$(KIT_MODELS) $(SCAN_CUT) -DNETLIST_CASE=netlist_scan_cut tb/netlist_scan.sv)
	$(call netsim_annotated,scan_cut_sdf)
	$(call netsim_caught,scan_cut_sdf,SCAN FAIL,ERROR: chain [0-9]*: tx_data)

sim-bist-sdf-stuck:
	$(call netsim_sdf,bist_stuck_sdf,netlist_bist_tb,bist,fast,$(STUCK_KIT_MODELS) $(STUCK_MODEL) tb/netlist_bist.sv)
	$(call netsim_annotated,bist_stuck_sdf)
	$(call netsim_caught,bist_stuck_sdf,BIST FAIL,ERROR: faults in u_pred$$)

# Scan capture
# The memory self-test runs first, in operation, and leaves every macro at
# zero. The zero-delay run then writes every captured bit as the reference,
# and each timed run compares with it, from the same patterns.
CAPTURE_PATTERNS ?= 4
CAPTURE_REFERENCE = $(NETSIM_BUILD)/capture_reference.txt
CAPTURE_ARGS = $(KIT_MODELS) tb/netlist_capture.sv +patterns=$(CAPTURE_PATTERNS)

.PHONY: sim-capture sim-capture-first-load sim-capture-sdf sim-capture-late-leaf-sdf $(SDF_CORNERS:%=sim-capture-sdf-%) \
    sim-capture-first-load-sdf $(SDF_CORNERS:%=sim-capture-first-load-sdf-%)

sim-capture:
	$(call netsim,capture,netlist_capture_tb,$(NETLIST),$(CAPTURE_ARGS) +write_reference=$(CAPTURE_REFERENCE))
	$(call netsim_passed,capture,CAPTURE PASS)

# Seed 1 makes a write in the first load and a read in pattern 0's capture of
# word 0 of u_desc. A netlist whose macros take writes while the chains shift
# (release 1.1) stores unknown bits there and captures them.
FIRST_LOAD_ARGS = $(KIT_MODELS) tb/netlist_capture.sv +seed=1 +patterns=4
FIRST_LOAD_REFERENCE = $(NETSIM_BUILD)/capture_first_load_reference.txt

sim-capture-first-load:
	$(call netsim,capture_first_load,netlist_capture_tb,$(NETLIST),$(FIRST_LOAD_ARGS) +write_reference=$(FIRST_LOAD_REFERENCE))
	$(call netsim_passed,capture_first_load,CAPTURE PASS)

# The directed first-load run with the capture mode's delays, against the
# reference of the run without them
sim-capture-first-load-sdf: $(SDF_CORNERS:%=sim-capture-first-load-sdf-%)

$(SDF_CORNERS:%=sim-capture-first-load-sdf-%): sim-capture-first-load-sdf-%: sim-capture-first-load
	$(call netsim_sdf,capture_first_load_sdf_$*,netlist_capture_tb,capture,$*,$(FIRST_LOAD_ARGS) +reference=$(FIRST_LOAD_REFERENCE))
	$(call netsim_annotated,capture_first_load_sdf_$*)
	$(call netsim_timing_clean,capture_first_load_sdf_$*)
	$(call netsim_passed,capture_first_load_sdf_$*,CAPTURE PASS)

sim-capture-sdf: $(SDF_CORNERS:%=sim-capture-sdf-%)

$(SDF_CORNERS:%=sim-capture-sdf-%): sim-capture-sdf-%: sim-capture
	$(call netsim_sdf,capture_sdf_$*,netlist_capture_tb,capture,$*,$(CAPTURE_ARGS) +reference=$(CAPTURE_REFERENCE))
	$(call netsim_annotated,capture_sdf_$*)
	$(call netsim_timing_clean,capture_sdf_$*)
	$(call netsim_passed,capture_sdf_$*,CAPTURE PASS)

# One clock leaf of the fast capture SDF made late, chosen by the script
# from the netlist. The run must fail, and every mismatch must name one of
# that leaf's flops, since the same run with the unmodified SDF matches.
LATE_LEAF_SCRIPT = tests/cases/capture_late_leaf.tcl
LATE_LEAF_FLOPS = $(NETSIM_BUILD)/capture_late_leaf.flops

sim-capture-late-leaf-sdf: sim-capture
	@test -f $(NETSIM_BUILD)/sarmon_chip_capture_fast.sdf \
	    || { echo "sim-capture-late-leaf-sdf: no SDF $(NETSIM_BUILD)/sarmon_chip_capture_fast.sdf"; exit 1; }
	tclsh $(LATE_LEAF_SCRIPT) $(NETLIST) $(NETSIM_BUILD)/sarmon_chip_capture_fast.sdf \
	    $(NETSIM_BUILD)/sarmon_chip_capture_late_fast.sdf $(LATE_LEAF_FLOPS)
	$(call netsim_sdf,capture_late_leaf_sdf,netlist_capture_tb,capture_late,fast,$(CAPTURE_ARGS) +reference=$(CAPTURE_REFERENCE))
	$(call netsim_annotated,capture_late_leaf_sdf)
	$(call netsim_caught,capture_late_leaf_sdf,CAPTURE FAIL,ERROR: pattern [0-9]*. chain [0-9]*. flop [0-9]* (.*): captured)
	@grep '^capture: ERROR:' $(NETSIM_BUILD)/capture_late_leaf_sdf.log > $(NETSIM_BUILD)/capture_late_leaf.errors; \
	errors=$$(wc -l < $(NETSIM_BUILD)/capture_late_leaf.errors); \
	on_leaf=$$(sed -n 's/^capture: ERROR: pattern [0-9]*, chain [0-9]*, flop [0-9]* (\(.*\)): captured.*/\1/p' \
	    $(NETSIM_BUILD)/capture_late_leaf.errors | grep -cxF -f $(LATE_LEAF_FLOPS)); \
	echo "sim-capture-late-leaf-sdf: $$errors mismatches, $$on_leaf of them on the late leaf's flops"; \
	head -20 $(NETSIM_BUILD)/capture_late_leaf.errors; \
	test $$errors -gt 0 && test $$on_leaf = $$errors \
	    || { echo "sim-capture-late-leaf-sdf: the late leaf was not caught on its own flops alone"; exit 1; }

# Macro writes in the first load, counted by the bench from the release of
# rst_n in test mode to the first capture, with the words left unknown.
# The run is a diagnostic, so a capture that fails on captured bits alone
# (release 1.1 stores unknown data in the first load and captures it) still
# passes once the counts are printed. Any other failure fails the target.
# An empty MACRO_WRITES_SEED keeps the bench's default seed, and
# MACRO_WRITES_SEED=1 repeats the directed first-load run.
MACRO_WRITES_SEED ?=
MACRO_WRITES_LOG = $(NETSIM_BUILD)/capture_macro_writes.log
MACRO_WRITES_ARGS = $(CAPTURE_ARGS) $(if $(MACRO_WRITES_SEED),+seed=$(MACRO_WRITES_SEED)) +macro_writes \
	+write_reference=$(NETSIM_BUILD)/capture_macro_writes_reference.txt
CAPTURE_ERROR = ^capture: ERROR: pattern [0-9]*, chain [0-9]*, flop [0-9]* (

.PHONY: sim-capture-macro-writes

sim-capture-macro-writes:
	$(call netsim,capture_macro_writes,netlist_capture_tb,$(NETLIST),$(MACRO_WRITES_ARGS))
	@echo "sim-capture-macro-writes: $(NETLIST)"
	@grep '^macro_writes:' $(MACRO_WRITES_LOG) || true
	@grep -q '^macro_writes: 8 macros' $(MACRO_WRITES_LOG) \
	    || { echo "sim-capture-macro-writes: no macro counts"; echo "sim-capture-macro-writes: FAILED"; exit 1; }
	@if test "$$(cat $(NETSIM_BUILD)/capture_macro_writes.status)" = 0 && grep -q '^CAPTURE PASS$$' $(MACRO_WRITES_LOG); then \
	    echo "sim-capture-macro-writes: CAPTURE PASS"; \
	elif grep -q '^CAPTURE FAIL' $(MACRO_WRITES_LOG) && grep -q '$(CAPTURE_ERROR)' $(MACRO_WRITES_LOG) \
	    && ! grep '^capture: ERROR:' $(MACRO_WRITES_LOG) | grep -qv '$(CAPTURE_ERROR)'; then \
	    echo "sim-capture-macro-writes: CAPTURE FAIL on captured bits alone, $$(grep -c '$(CAPTURE_ERROR)' $(MACRO_WRITES_LOG)) printed"; \
	else \
	    echo "sim-capture-macro-writes: FAILED"; exit 1; \
	fi
