# Tool command lines

THREADS ?= 8

# Synthesis: gatesyn SCRIPT OUT_DIR SDC RTL_FILES
SYNTHESIZE = THREADS=$(THREADS) LANES=$(LANES) gatesyn tools/synth.tcl

# Modules that the synthesis above left as black boxes, one at a time, each
# appended to its netlist: $(call synthesize_apart,OUT_DIR,RTL_FILES)
define synthesize_apart
	@for module in $$(cat $(1)/apart.txt); do \
	    echo "synthesis: $$module built apart"; \
	    gatesyn tools/synth_apart.tcl $(1) $$module $(2) > $(1)/$$module.log 2>&1 \
	        || { tail -20 $(1)/$$module.log; exit 1; }; \
	    cat $(1)/$$module.v >> $(1)/sarmon_chip.v; \
	done
endef

# Layout stages: laypnr runs the OpenROAD Tcl scripts of flow/
LAYOUT = LAYOUT_HOOKS=tools/layout_hooks.tcl laypnr -threads $(THREADS) -no_splash -exit

# Pictures and the floorplan check read DEF in OpenROAD, which cannot read
# the .odb files that laypnr writes.
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -exit
CHECK = openroad -no_init -exit

# Parasitics: OpenROAD's extraction with the kit's rules, as sign-off reads
# them. laypnr's own extraction of the final layout gave 18% more wire
# capacitance (506 pF against 430 pF in total).
EXTRACT = openroad -no_init -threads $(THREADS) -exit

# Log checks
# A constraint whose query matches nothing is only a warning in both tools:
# gatesyn's SDC-002 and OpenSTA's "not found" warnings in laypnr.
define check_synthesis_log
	@if grep -E '\[SDC-002\]' $(1); then \
	    echo "synthesis: a constraint failed to apply, see $(1)"; exit 1; fi
endef
define check_layout_log
	@if grep -E '\[WARNING STA-[0-9]+\] .* not found' $(1); then \
	    echo "layout: a constraint matches nothing, see $(1)"; exit 1; fi
endef

# Equivalence check
# eqcheck reads the kit's pad Liberty as black boxes, which would keep the
# constant scan straps out of the core, so tools/eqcheck_pads.lib gives the
# pads their logic alone. It refuses a path through a symbolic link and an
# input in the folder that it runs in, so it runs in the real folder behind
# build/eqcheck with its inputs in in/. With two clocks the rule against
# pulses on clocks and resets is off, which leaves glitches and crossings to
# sign-off. The reference holds x where the RTL leaves a value open, and
# under golden_x: free the search ends with no answer, so an x may take any
# value. The reset is held for its shortest length, three cycles. A pass
# takes under a minute, so the wall bounds a failing run. Only exit 0 is a
# pass.
EQUIV_DIR := build/equiv
EQCHECK_LIBS := $(filter-out %/sg13g2_io_slow_1p08V_3p0V_125C.lib,\
    $(shell echo 'source flow/settings.tcl; puts $$lib_files' | tclsh)) $(realpath tools/eqcheck_pads.lib)
EQCHECK_WALL ?= 600

define EQCHECK_JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: 'sarmon_chip'
verilog_design2_top: 'sarmon_chip'
liberty_files: [$(subst $(space),$(comma) ,$(patsubst %,'%',$(EQCHECK_LIBS)))]
ignored_cells: [sg13g2_Corner, sg13g2_Filler200, sg13g2_Filler400, sg13g2_Filler1000, sg13g2_Filler2000, sg13g2_Filler4000, sg13g2_Filler10000]
mode: replace
reset: {rst_n: 0}
reset_cycles: 3
golden_x: dont_care
coarse_cells: true
clock: ['link_clk', 'spi_sclk']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
hints: ['in/stages']
threads: $(THREADS)
budget_wall_s: $(EQCHECK_WALL)
report_json: 'report.json'
log_file: 'eqcheck.log'
endef
export EQCHECK_JOB
space := $(subst ,, )
comma := ,

# $(call prove_equivalence,NETLIST,STAGES[,RTL_FILES,LANES,FOLDER])
# The RTL, lane count and folder default to the release's.
equiv_rtl = $(if $(3),$(3),$(RTL_FILES))
equiv_lanes = $(if $(4),$(4),$(LANES))
equiv_dir = $(if $(5),$(5),$(EQUIV_DIR))
define prove_equivalence
	@rm -rf $(call equiv_dir,$(1),$(2),$(3),$(4),$(5))
	@mkdir -p $(call equiv_dir,$(1),$(2),$(3),$(4),$(5))/in
	cp $(1) $(call equiv_dir,$(1),$(2),$(3),$(4),$(5))/in/netlist.v
	cp -r $(2) $(call equiv_dir,$(1),$(2),$(3),$(4),$(5))/in/stages
	@echo "eqcheck: reference of the RTL, LANES = $(call equiv_lanes,$(1),$(2),$(3),$(4),$(5))"
	gatesyn ref --top sarmon_chip -G LANES=$(call equiv_lanes,$(1),$(2),$(3),$(4),$(5)) $(addprefix --lib ,$(EQCHECK_LIBS)) \
	    --findings $(call equiv_dir,$(1),$(2),$(3),$(4),$(5))/in/reference.findings \
	    -o $(call equiv_dir,$(1),$(2),$(3),$(4),$(5))/in/reference.v $(call equiv_rtl,$(1),$(2),$(3),$(4),$(5)) \
	    > $(call equiv_dir,$(1),$(2),$(3),$(4),$(5))/reference.log 2>&1 \
	    || { tail -20 $(call equiv_dir,$(1),$(2),$(3),$(4),$(5))/reference.log; exit 1; }
	@printf '%s\n' "$$EQCHECK_JOB" > $(call equiv_dir,$(1),$(2),$(3),$(4),$(5))/job.yaml
	@echo "eqcheck: $(1) against the RTL, at most $(EQCHECK_WALL) s"
	cd $(call equiv_dir,$(1),$(2),$(3),$(4),$(5)) && cd "$$(pwd -P)" && eqcheck --config job.yaml > run.log 2>&1 \
	    || { grep -E 'diagnosis|Verdict' run.log | tail -20; exit 1; }
	@grep -E 'Verdict' $(call equiv_dir,$(1),$(2),$(3),$(4),$(5))/run.log
endef

# Programs of this layer, for the machine check of CI
TOOL_PROGRAMS := gatesyn laypnr eqcheck poppy

.PHONY: tool-programs
tool-programs:
	@echo $(TOOL_PROGRAMS)

# Cells of each unit synthesized alone, against the plan's estimates
# A unit alone is built for area and keeps its ports, so the sum comes out a
# little above the whole core's count.
UNIT_LIST := link_rx delay_line scheduler mac_lanes score window lookahead verdict link_tx \
    spi_port regs mbist flags reset_sync clock_gate clock_mux sync_2ff \
    sram_2p_1024x32 sram_1p_1024x64 sram_1p_1024x32 sram_1p_256x64 sram_1p_64x64 sarmon_core
.PHONY: unit-cells
unit-cells:
	@mkdir -p build/units
	@for unit in $(UNIT_LIST); do \
	    case $$unit in scheduler|mac_lanes|window|sarmon_core) parameters="LANES $(LANES)";; *) parameters="";; esac; \
	    THREADS=$(THREADS) gatesyn tools/unit_cells.tcl $$unit "$$parameters" $(RTL_FILES) \
	        > build/units/$$unit.log 2>&1 || { tail -20 build/units/$$unit.log; exit 1; }; \
	    awk -v unit=$$unit '/^cells /{cells=$$2} /^registers /{registers=$$2} \
	        END{if (cells == "") exit 1; printf "%-18s %7d cells %6d registers\n", unit, cells, registers}' \
	        build/units/$$unit.log || { echo "unit-cells: no count for $$unit"; exit 1; }; \
	done

