# Raccoon-SARMON build

include tools/flow.mk

SYNTH_DIR := build/synth
FLOW_DIR := build/flow
# The two-lane product's layout is built from rtl/ by the stages below, and
# the views, parasitics, netlist simulations and sign-off read it
DELIVERED_DIR := $(FLOW_DIR)

# Lanes of the scoring engine (2 to 4)
LANES ?= 2

RTL_FILES := $(sort $(wildcard rtl/*.sv))
SDC_FILES := $(sort $(wildcard constraints/*.sdc))
# Constraints that synthesis and the layout stages read
# The flow times func, shift and bist alone, so the capture mode's file stays
# out of the stage keys.
LAYOUT_SDC := constraints/bist.sdc constraints/func.sdc constraints/interfaces.sdc constraints/shift.sdc
FLOW_SDC := constraints/func.sdc
SETTINGS := flow/settings.tcl

# Stage keys
# Each stage leaves a stamp named after a hash of its inputs' content and of
# the key before it, so a stage runs again only when something it reads has
# changed, whatever the files' dates. Stages wait for their predecessors as
# order-only prerequisites for the same reason.
hash = $(firstword $(shell (echo '$(1)'; cat /dev/null $(2)) | sha256sum))

SYNTH_KEY := $(call hash,synth LANES=$(LANES),$(RTL_FILES) $(LAYOUT_SDC) $(SETTINGS) tools/synth.tcl tools/flow.mk)
FLOORPLAN_KEY := $(call hash,$(SYNTH_KEY),$(SETTINGS) flow/floorplan.tcl)
PAD_RING_KEY := $(call hash,$(FLOORPLAN_KEY),$(SETTINGS) flow/pad_ring.tcl)
MACROS_KEY := $(call hash,$(PAD_RING_KEY),$(SETTINGS) flow/macros.tcl)
SCAN_SWAP_KEY := $(call hash,$(MACROS_KEY),$(SETTINGS) flow/scan_swap.tcl)
PDN_KEY := $(call hash,$(SCAN_SWAP_KEY),$(SETTINGS) flow/pdn.tcl)
PLACE_KEY := $(call hash,$(PDN_KEY),$(SETTINGS) $(LAYOUT_SDC) flow/place.tcl flow/stitch.tcl flow/electrical.tcl)
REPORT_KEY := $(call hash,$(PLACE_KEY),$(SETTINGS) $(LAYOUT_SDC) flow/timing.tcl flow/picture.tcl)
ROUTE_INPUTS := $(SETTINGS) $(LAYOUT_SDC) flow/scenes.tcl flow/electrical.tcl
CTS_KEY := $(call hash,$(PLACE_KEY),$(ROUTE_INPUTS) flow/cts.tcl flow/gate_trees.tcl)
SPARES_KEY := $(call hash,$(CTS_KEY),$(SETTINGS) flow/spares.tcl)
GROUTE_KEY := $(call hash,$(SPARES_KEY),$(ROUTE_INPUTS) flow/groute.tcl)
DROUTE_KEY := $(call hash,$(GROUTE_KEY),$(ROUTE_INPUTS) flow/droute.tcl)
ECO_KEY := $(call hash,$(DROUTE_KEY),$(ROUTE_INPUTS) flow/eco.tcl)
FINAL_KEY := $(call hash,$(ECO_KEY),$(ROUTE_INPUTS) flow/final.tcl)
GDS_KEY := $(call hash,$(FINAL_KEY),flow/gds.py)
CHECK_KEY := $(call hash,$(PLACE_KEY),$(SETTINGS) scripts/check_floorplan.tcl)

stamp = $(1)/$(2).$(3).done
SYNTH_STAMP := $(call stamp,$(SYNTH_DIR),synth,$(SYNTH_KEY))
FLOORPLAN_STAMP := $(call stamp,$(FLOW_DIR),1_floorplan,$(FLOORPLAN_KEY))
PAD_RING_STAMP := $(call stamp,$(FLOW_DIR),2_pad_ring,$(PAD_RING_KEY))
MACROS_STAMP := $(call stamp,$(FLOW_DIR),3_macros,$(MACROS_KEY))
SCAN_SWAP_STAMP := $(call stamp,$(FLOW_DIR),4_scan_swap,$(SCAN_SWAP_KEY))
PDN_STAMP := $(call stamp,$(FLOW_DIR),5_pdn,$(PDN_KEY))
PLACE_STAMP := $(call stamp,$(FLOW_DIR),6_place,$(PLACE_KEY))
REPORT_STAMP := $(call stamp,$(FLOW_DIR),6_place_reports,$(REPORT_KEY))
CTS_STAMP := $(call stamp,$(FLOW_DIR),7_cts,$(CTS_KEY))
SPARES_STAMP := $(call stamp,$(FLOW_DIR),8_spares,$(SPARES_KEY))
GROUTE_STAMP := $(call stamp,$(FLOW_DIR),9_groute,$(GROUTE_KEY))
DROUTE_STAMP := $(call stamp,$(FLOW_DIR),10_droute,$(DROUTE_KEY))
ECO_STAMP := $(call stamp,$(FLOW_DIR),11_eco,$(ECO_KEY))
FINAL_STAMP := $(call stamp,$(FLOW_DIR),final,$(FINAL_KEY))
GDS_STAMP := $(call stamp,$(FLOW_DIR),final_gds,$(GDS_KEY))
CHECK_STAMP := $(call stamp,$(FLOW_DIR),6_place_check,$(CHECK_KEY))

.PHONY: all synth floorplan place route gds check-floorplan check-floorplan-bad ci-flow equiv bist-fault \
    signoff-ci signoff-early signoff ci clean

all: place

synth: $(SYNTH_STAMP)
floorplan: $(PDN_STAMP)
place: $(REPORT_STAMP)
route: $(FINAL_STAMP)
gds: $(GDS_STAMP)
check-floorplan: $(CHECK_STAMP)

# Synthesis
$(SYNTH_STAMP):
	@echo "synth: $(words $(RTL_FILES)) RTL files, LANES = $(LANES)"
	@mkdir -p $(SYNTH_DIR)
	@rm -f $(SYNTH_DIR)/synth.*.done
	$(SYNTHESIZE) $(SYNTH_DIR) $(FLOW_SDC) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	$(call check_synthesis_log,$(SYNTH_DIR)/synth.log)
	@grep -E 'FLOW-040' $(SYNTH_DIR)/synth.log || true
	@awk '/^cells /{print "synth: " $$2 " cells"}' $(SYNTH_DIR)/results.rpt
	@touch $@

# Layout stages, each reading the database of the one before
define layout_stage
$(2): | $(3)
	@echo "$(1): running"
	@mkdir -p $(FLOW_DIR)
	@rm -f $(FLOW_DIR)/$(1).*.done
	$(LAYOUT) flow/$(4).tcl > $(FLOW_DIR)/$(1).log 2>&1 || { tail -20 $(FLOW_DIR)/$(1).log; exit 1; }
	$(call check_layout_log,$(FLOW_DIR)/$(1).log)
	@grep -E '^$(4):' $(FLOW_DIR)/$(1).log || true
	@touch $$@
endef
$(eval $(call layout_stage,1_floorplan,$(FLOORPLAN_STAMP),$(SYNTH_STAMP),floorplan))
$(eval $(call layout_stage,2_pad_ring,$(PAD_RING_STAMP),$(FLOORPLAN_STAMP),pad_ring))
$(eval $(call layout_stage,3_macros,$(MACROS_STAMP),$(PAD_RING_STAMP),macros))
$(eval $(call layout_stage,4_scan_swap,$(SCAN_SWAP_STAMP),$(MACROS_STAMP),scan_swap))
$(eval $(call layout_stage,5_pdn,$(PDN_STAMP),$(SCAN_SWAP_STAMP),pdn))
$(eval $(call layout_stage,6_place,$(PLACE_STAMP),$(PDN_STAMP),place))
$(eval $(call layout_stage,7_cts,$(CTS_STAMP),$(PLACE_STAMP),cts))
$(eval $(call layout_stage,8_spares,$(SPARES_STAMP),$(CTS_STAMP),spares))
$(eval $(call layout_stage,9_groute,$(GROUTE_STAMP),$(SPARES_STAMP),groute))
$(eval $(call layout_stage,10_droute,$(DROUTE_STAMP),$(GROUTE_STAMP),droute))
$(eval $(call layout_stage,11_eco,$(ECO_STAMP),$(DROUTE_STAMP),eco))
$(eval $(call layout_stage,final,$(FINAL_STAMP),$(ECO_STAMP),final))

# Chip GDS: the final DEF with the kit's layouts, the seal ring and fill
$(GDS_STAMP): | $(FINAL_STAMP)
	@echo "final_gds: running"
	@rm -f $(FLOW_DIR)/final_gds.*.done
	klayout -zz -rd def_file=$(FLOW_DIR)/final.def -rd gds_file=$(FLOW_DIR)/final.gds \
	    -rd work_dir=$(FLOW_DIR)/gds_work -r flow/gds.py > $(FLOW_DIR)/final_gds.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/final_gds.log; exit 1; }
	@grep -E '^gds:' $(FLOW_DIR)/final_gds.log
	@touch $@

DELIVERED_STAMP := $(FINAL_STAMP)
DELIVERED_GDS_STAMP := $(GDS_STAMP)

# Parasitics of the delivered layout at the slow, typical and fast corners
PARASITICS_KEY := $(call hash,$(FINAL_KEY),$(SETTINGS) flow/extract.tcl)
PARASITICS_STAMP := $(call stamp,$(DELIVERED_DIR),parasitics,$(PARASITICS_KEY))
parasitics: $(PARASITICS_STAMP)

$(PARASITICS_STAMP): | $(DELIVERED_STAMP)
	@echo "parasitics: running"
	@rm -f $(DELIVERED_DIR)/parasitics.*.done
	FLOW_DIR=$(DELIVERED_DIR) $(EXTRACT) flow/extract.tcl > $(DELIVERED_DIR)/parasitics.log 2>&1 \
	    || { tail -20 $(DELIVERED_DIR)/parasitics.log; exit 1; }
	@if grep -E '\[ERROR' $(DELIVERED_DIR)/parasitics.log; then exit 1; fi
	@grep -E '^extract:' $(DELIVERED_DIR)/parasitics.log
	@touch $@

# Placed timing in the functional and self-test modes, and the picture
$(REPORT_STAMP): | $(PLACE_STAMP)
	@rm -f $(FLOW_DIR)/6_place_reports.*.done
	@for mode in func bist; do \
	    echo "timing: $$mode"; \
	    MODE=$$mode $(LAYOUT) flow/timing.tcl > $(FLOW_DIR)/6_place_timing_$$mode.log 2>&1 \
	        || { tail -20 $(FLOW_DIR)/6_place_timing_$$mode.log; exit 1; }; \
	    grep -E '^timing:' $(FLOW_DIR)/6_place_timing_$$mode.log; \
	done
	$(call check_layout_log,$(FLOW_DIR)/6_place_timing_func.log)
	$(call check_layout_log,$(FLOW_DIR)/6_place_timing_bist.log)
	@echo "picture: $(FLOW_DIR)/6_place.png"
	PICTURE_DEF=$(FLOW_DIR)/6_place.def PICTURE_PNG=$(FLOW_DIR)/6_place.png \
	    $(PICTURE) flow/picture.tcl > $(FLOW_DIR)/6_place_picture.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/6_place_picture.log; exit 1; }
	@touch $@

# Floorplan and scan targets on the placed design
$(CHECK_STAMP): | $(PLACE_STAMP)
	@rm -f $(FLOW_DIR)/6_place_check.*.done
	CHECK_DEF=$(FLOW_DIR)/6_place.def $(CHECK) scripts/check_floorplan.tcl
	@touch $@

# The same check on a placement spoiled on purpose, which must fail
check-floorplan-bad: | $(PLACE_STAMP)
	@if CHECK_DEF=$(FLOW_DIR)/6_place.def CHECK_EDIT=tests/cases/floorplan_bad.tcl \
	    $(CHECK) scripts/check_floorplan.tcl > $(FLOW_DIR)/check_floorplan_bad.log 2>&1; then \
	    cat $(FLOW_DIR)/check_floorplan_bad.log; \
	    echo "check-floorplan-bad: the check passed a bad placement"; exit 1; \
	fi
	@grep -E 'FAIL' $(FLOW_DIR)/check_floorplan_bad.log
	@echo "check-floorplan-bad: the check failed the bad placement, as it must"

# Spares, decap and utilization of the delivered layout
check-physical: | $(DELIVERED_STAMP)
	CHECK_DEF=$(DELIVERED_DIR)/final.def $(CHECK) scripts/check_physical.tcl

# The same check on a layout spoiled on purpose, which must fail
check-physical-bad: | $(DELIVERED_STAMP)
	@if CHECK_DEF=$(DELIVERED_DIR)/final.def CHECK_EDIT=tests/cases/physical_bad.tcl \
	    $(CHECK) scripts/check_physical.tcl > $(FLOW_DIR)/check_physical_bad.log 2>&1; then \
	    cat $(FLOW_DIR)/check_physical_bad.log; \
	    echo "check-physical-bad: the check passed a bad layout"; exit 1; \
	fi
	@grep -E 'FAIL' $(FLOW_DIR)/check_physical_bad.log
	@echo "check-physical-bad: the check failed the bad layout, as it must"

# Simulations of the final netlist: scan shift, memory self-test, scan
# capture, the directed first-load capture and the four-state reset check,
# and each on a bad input, which must fail.
# NETLIST=build/flow/6_place.v runs them on the placed netlist.
# The scan shift, the self-test and both capture runs run again with the
# routed delays of the slow and fast corners, and so do the bad inputs of
# the first three at the fast corner. The delays are written from the final
# database, so these runs take the final netlist alone.
NETSIM_DIR := build/netsim
SDF_KEY := $(call hash,$(PARASITICS_KEY),$(SETTINGS) $(SDC_FILES) flow/sdf.tcl)
SDF_STAMP := $(call stamp,$(NETSIM_DIR),sdf,$(SDF_KEY))
NETSIM_SDF_TARGETS := sim-scan-sdf sim-bist-sdf sim-scan-cut-sdf sim-bist-sdf-stuck sim-capture-sdf \
    sim-capture-late-leaf-sdf sim-capture-first-load-sdf
NETSIM_TARGETS := sim-scan sim-bist-netlist sim-xcheck sim-scan-cut sim-bist-netlist-stuck sim-xcheck-no-reset \
    sim-capture sim-capture-first-load $(NETSIM_SDF_TARGETS)
NETLIST ?= $(DELIVERED_DIR)/final.v
.PHONY: check-physical check-physical-bad sdf $(NETSIM_TARGETS)

$(NETSIM_TARGETS): | $(DELIVERED_STAMP)
	$(MAKE) --no-print-directory -f tools/sim.mk NETLIST=$(NETLIST) $@

$(NETSIM_SDF_TARGETS): | $(SDF_STAMP)

sdf: $(SDF_STAMP)

$(SDF_STAMP): | $(PARASITICS_STAMP)
	@mkdir -p $(NETSIM_DIR)
	@rm -f $(NETSIM_DIR)/sdf.*.done
	@for corner in slow fast; do \
	    echo "sdf: $$corner"; \
	    CORNER=$$corner FLOW_DIR=$(DELIVERED_DIR) $(LAYOUT) flow/sdf.tcl > $(NETSIM_DIR)/sdf_$$corner.log 2>&1 \
	        || { tail -20 $(NETSIM_DIR)/sdf_$$corner.log; exit 1; }; \
	    grep -E '^sdf:' $(NETSIM_DIR)/sdf_$$corner.log; \
	done
	$(call check_layout_log,$(NETSIM_DIR)/sdf_slow.log)
	$(call check_layout_log,$(NETSIM_DIR)/sdf_fast.log)
	@touch $@

# Synthesis through placement with every check of the flow
ci-flow: place check-floorplan check-floorplan-bad

# Equivalence of the placed, scan-stitched netlist to the RTL
equiv: | $(PLACE_STAMP)
	$(call prove_equivalence,$(FLOW_DIR)/6_place.v,$(SYNTH_DIR)/stages)

# Sign-off checks on the sources, and the early run on the placed design
CI_CONFIG := signoff/sarmon.toml
SIGNOFF_CONFIG := signoff/sarmon.toml
CI_CHECKS ?= lock,design,bench,coverage,mutants

signoff-ci:
	signoff run $(CI_CONFIG) -j $(THREADS) --only $(CI_CHECKS) --out build/signoff/ci

signoff-early: | $(PLACE_STAMP)
	signoff run $(CI_CONFIG) -j $(THREADS) --early $(FLOW_DIR)/6_place.def --out build/signoff/early

# Steps of the loops below
# The loops name make through this variable, because make runs a recipe
# line that names $(MAKE) even under -n, and the line also starts sign-off.
# make -n then prints the loops without running them.
STEP_MAKE = $(MAKE) --no-print-directory

# Whole sign-off of each product's layout, then its own checks
# The two-lane product comes first, then the low-power revision and the
# four-lane derivative. Every step runs even after one has failed, and the
# target fails if any did. SIGNOFF_FLAGS=--record renews runs/signoff.csv
# after a change that moves the figures. SIGNOFF_PRODUCTS names fewer, so
# that the products can run side by side once their layouts are built.
SIGNOFF_OUT := build/signoff/sarmon
SIGNOFF_FLAGS ?=
OWN_CHECKS := check-floorplan check-floorplan-bad check-physical check-physical-bad $(NETSIM_TARGETS) \
    handoff check-views check-views-bad flag-phase-bad drc-kit-cells drc-kit-cells-bad
# The revision's and the derivative's whole runs and own checks follow the
# two-lane product's
LP_SIGNOFF_OUT := build/signoff/sarmon_lp
LP_OWN_CHECKS = check-floorplan-lp check-floorplan-bad-lp check-physical-lp check-physical-bad-lp \
    $(LP_NETSIM_TARGETS) sim-scan-gate-tied-lp handoff-lp check-views-lp check-views-bad-lp \
    drc-kit-cells-lp drc-kit-cells-bad-lp
S4_SIGNOFF_OUT := build/signoff/sarmon4
S4_OWN_CHECKS = check-floorplan-sarmon4 check-floorplan-bad-sarmon4 check-physical-sarmon4 check-physical-bad-sarmon4 \
    $(S4_NETSIM_TARGETS) handoff-sarmon4 check-views-sarmon4 check-views-bad-sarmon4 \
    drc-kit-cells-sarmon4 drc-kit-cells-bad-sarmon4

SIGNOFF_PRODUCTS ?= sarmon sarmon_lp sarmon4

signoff: | $(GDS_STAMP) $(SYNTH_STAMP)
	@total=0; \
	for product in $(SIGNOFF_PRODUCTS); do \
	    passed=0; failed=0; \
	    case $$product in \
	        sarmon) config=$(SIGNOFF_CONFIG); out=$(SIGNOFF_OUT); checks="$(OWN_CHECKS)";; \
	        sarmon_lp) config=$(LP_CONFIG); out=$(LP_SIGNOFF_OUT); checks="$(LP_OWN_CHECKS)";; \
	        sarmon4) config=$(S4_CONFIG); out=$(S4_SIGNOFF_OUT); checks="$(S4_OWN_CHECKS)";; \
	        *) echo "signoff: no product named $$product"; exit 1;; \
	    esac; \
	    echo "signoff: $$product, whole run of $$config, $$out"; \
	    if signoff run $$config -j $(THREADS) $(SIGNOFF_FLAGS) --out $$out; then \
	        passed=$$((passed + 1)); else echo "signoff: $$product whole run FAILED"; failed=$$((failed + 1)); fi; \
	    for step in $$checks; do \
	        echo "signoff: $$product, $$step"; \
	        if $(STEP_MAKE) $$step; then \
	            passed=$$((passed + 1)); else echo "signoff: $$product, $$step FAILED"; failed=$$((failed + 1)); fi; \
	    done; \
	    echo "signoff: $$product, $$passed passed, $$failed failed"; \
	    total=$$((total + failed)); \
	done; \
	md5sum $(FLOW_DIR)/final.gds $(LP_FLOW_DIR)/final.gds $(S4_FLOW_DIR)/final.gds | sed 's/^/signoff: GDS MD5 /'; \
	test $$total -eq 0

# The kit's extra DRC rules on the final GDS, in a run of their own
# The main configuration leaves them out, as a release run of this size
# does, because their front-end part runs for hours on one core. This run
# takes the same configuration with the extra rules on and more patience.
DRC_EXTRA_CONFIG := build/signoff/sarmon_extra.toml
DRC_EXTRA_OUT := build/signoff/drc_extra
.PHONY: drc-extra

drc-extra: | $(DELIVERED_GDS_STAMP)
	@mkdir -p $(dir $(DRC_EXTRA_CONFIG))
	sed -e 's/^extra_rules = false$$/extra_rules = true/' -e 's/^patience = .*/patience = 20/' \
	    $(SIGNOFF_CONFIG) > $(DRC_EXTRA_CONFIG)
	@grep -q '^extra_rules = true$$' $(DRC_EXTRA_CONFIG) || { echo "drc-extra: no extra_rules line to turn on"; exit 1; }
	signoff run $(DRC_EXTRA_CONFIG) -j 6 --only drc --out $(DRC_EXTRA_OUT)

# The kit's decks around the kit's own cells
# Sign-off's DRC counts no marker inside a kit pad, bond pad or SRAM, so the
# kit's main and extra rules run again on windows around those cells, which
# shows a via or wire of the flow that clashes with the cell's own layout.
# Its bad inputs are those of KIT_CELLS_FAULTS.
.PHONY: drc-kit-cells drc-kit-cells-bad

# Bad inputs of the check, each with the rule that it must count
# The first draws a via array over a bond pad, the second a Metal4 island
# within a bond pad's window, which no completion of the cut can excuse.
KIT_CELLS_FAULTS := via-array:TV2.a metal-island:M4.d

define kit_cells_bad
	@for case in $(KIT_CELLS_FAULTS); do \
	    fault=$${case%%:*}; rule=$${case#*:}; folder=$(2)/$$fault; \
	    mkdir -p $$folder; \
	    python3 tests/cases/kit_cells_bad.py $(1) $$folder/bad.gds $$fault || exit 1; \
	    if python3 scripts/drc_kit_cells.py $$folder/bad.gds $$folder $(THREADS) > $$folder/check.log 2>&1; then \
	        cat $$folder/check.log; echo "$@: the check passed the $$fault layout"; exit 1; \
	    fi; \
	    grep -F "drc-kit-cells: $$rule:" $$folder/check.log \
	        || { cat $$folder/check.log; echo "$@: no $$rule marker counted on the $$fault layout"; exit 1; }; \
	    echo "$@: the check failed the $$fault layout, as it must"; \
	done
endef

drc-kit-cells: | $(DELIVERED_GDS_STAMP)
	python3 scripts/drc_kit_cells.py $(FLOW_DIR)/final.gds build/drc_kit_cells/sarmon $(THREADS)

drc-kit-cells-bad: | $(DELIVERED_GDS_STAMP)
	$(call kit_cells_bad,$(FLOW_DIR)/final.gds,build/drc_kit_cells/sarmon_bad)

# Hand-off views: GDS, netlist with and without supply pins, LEF, SPEF and
# Liberty at each corner, the SDC files that sign-off reads for each mode
# (bist.sdc sources func.sdc, and func.sdc, shift.sdc and capture.sdc
# source interfaces.sdc) and the pad list, in build/handoff
HANDOFF_DIR := build/handoff
HANDOFF_CORNERS := slow typ fast
.PHONY: handoff parasitics check-views check-views-bad

handoff: | $(DELIVERED_GDS_STAMP) $(PARASITICS_STAMP)
	@rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_DIR)
	@for corner in $(HANDOFF_CORNERS); do \
	    echo "handoff: $$corner"; \
	    CORNER=$$corner FLOW_DIR=$(DELIVERED_DIR) $(LAYOUT) flow/handoff.tcl > $(HANDOFF_DIR)/$$corner.log 2>&1 \
	        || { tail -20 $(HANDOFF_DIR)/$$corner.log; exit 1; }; \
	    grep -E '^handoff:' $(HANDOFF_DIR)/$$corner.log; \
	    cp $(DELIVERED_DIR)/sarmon_chip_$$corner.spef $(HANDOFF_DIR)/; \
	done
	$(call check_layout_log,$(HANDOFF_DIR)/slow.log)
	cp $(DELIVERED_DIR)/final.gds $(HANDOFF_DIR)/sarmon_chip.gds
	cp $(DELIVERED_DIR)/final.v $(HANDOFF_DIR)/sarmon_chip.v
	mkdir -p $(HANDOFF_DIR)/sdc
	cp $(SDC_FILES) $(HANDOFF_DIR)/sdc/
	$(MAKE) --no-print-directory pads
	cp $(DELIVERED_DIR)/pads.rst $(HANDOFF_DIR)/pads.rst
	@ls $(HANDOFF_DIR)

# Timing models against sign-off's port figures at each corner
# They read the functional mode's timing tables of the last whole sign-off
# run, so make signoff runs them after it.
TIMER = sta -no_init -no_splash -exit
VIEWS_CORNERS := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
# $(call check_views,VIEW,CORNER[,HANDOFF_DIR,SIGNOFF_OUT])
# The folders default to the release's.
views_dir = $(if $(3),$(3),$(HANDOFF_DIR))
views_run = $(if $(4),$(4),$(SIGNOFF_OUT))
check_views = VIEWS_LIB=$(views_dir)/sarmon_chip_$(1).lib VIEWS_STA=$(views_run)/timing/func/$(2)/sta.tsv \
    VIEWS_WORK=$(views_dir)/check_views_$(1) $(TIMER) scripts/check_views.tcl

check-views:
	@failed=0; \
	for pair in $(VIEWS_CORNERS); do \
	    view=$${pair%%:*}; corner=$${pair#*:}; \
	    $(call check_views,$$view,$$corner) > $(HANDOFF_DIR)/check_views_$$view.log 2>&1 || failed=1; \
	    grep -E '^check_views: (FAIL|PASS|not compared)' $(HANDOFF_DIR)/check_views_$$view.log \
	        || { echo "check-views: no verdict for $$view"; failed=1; }; \
	done; \
	test $$failed -eq 0

# The fast model against the slow corner's figures, which must fail
check-views-bad:
	@if $(call check_views,fast,slow_1p08V_125C) > $(HANDOFF_DIR)/check_views_bad.log 2>&1; then \
	    echo "check-views-bad: the check passed the fast model at the slow corner"; exit 1; \
	fi
	@grep -E '^check_views: FAIL,' $(HANDOFF_DIR)/check_views_bad.log
	@echo "check-views-bad: the check failed the fast model at the slow corner, as it must"

# Pad list of the delivered layout, which must match the committed doc/pads.rst
# make pads-update writes a new doc/pads.rst after a change of the pad ring.
.PHONY: pads pads-update

$(DELIVERED_DIR)/pads.rst: $(DELIVERED_STAMP) scripts/pad_list.tcl
	PADS_DEF=$(DELIVERED_DIR)/final.def PADS_RST=$@ $(CHECK) scripts/pad_list.tcl > $(DELIVERED_DIR)/pads.log 2>&1 \
	    || { tail -20 $(DELIVERED_DIR)/pads.log; exit 1; }
	@grep -E '^pad_list:' $(DELIVERED_DIR)/pads.log

pads: $(DELIVERED_DIR)/pads.rst
	@if ! diff -u doc/pads.rst $(DELIVERED_DIR)/pads.rst; then \
	    echo "pads: doc/pads.rst differs from the final layout; make pads-update writes it anew"; exit 1; fi
	@echo "pads: doc/pads.rst matches the final layout"

pads-update: $(DELIVERED_DIR)/pads.rst
	cp $(DELIVERED_DIR)/pads.rst doc/pads.rst

# Small copies of the placed and routed pictures for the README and runs/
runs/placed.png: | $(REPORT_STAMP)
	convert $(FLOW_DIR)/6_place.png -resize 480x480 $@

runs/routed.png: | $(DELIVERED_STAMP)
	PICTURE_DEF=$(DELIVERED_DIR)/final.def PICTURE_PNG=$(DELIVERED_DIR)/final.png \
	    $(PICTURE) flow/picture.tcl > $(DELIVERED_DIR)/final_picture.log 2>&1 \
	    || { tail -20 $(DELIVERED_DIR)/final_picture.log; exit 1; }
	convert $(DELIVERED_DIR)/final.png -resize 640x640 $@

# Self-test run on a memory with a stuck data bit, which must report it
bist-fault:
	$(MAKE) --no-print-directory -f tools/sim.mk SIM_BUILD=build/sim bench-headroom-fault

# The bench on flags phased one edge late, which must fail on the flag phase
.PHONY: flag-phase-bad
flag-phase-bad:
	$(MAKE) --no-print-directory -f tools/sim.mk SIM_BUILD=build/sim bench-flag-phase-bad

# Continuous integration
# Every step runs even after one has failed, and the target fails if any did.
CI_STEPS := signoff-ci bist-fault ci-flow equiv signoff-early check-floorplan check-floorplan-bad \
    signoff-ci-lp ci-flow-lp equiv-lp signoff-early-lp \
    signoff-ci-sarmon4 ci-flow-sarmon4 equiv-sarmon4 signoff-early-sarmon4

ci:
	@passed=0; failed=0; begin=$$(date +%s); \
	for step in $(CI_STEPS); do \
	    echo "ci: $$step"; \
	    start=$$(date +%s); \
	    if $(STEP_MAKE) $$step; then \
	        result=passed; passed=$$((passed + 1)); \
	    else \
	        result=FAILED; failed=$$((failed + 1)); \
	    fi; \
	    echo "ci: $$step $$result in $$(($$(date +%s) - start)) s"; \
	done; \
	echo "ci: $$(($$(date +%s) - begin)) s in all"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(SYNTH_DIR)/* $(FLOW_DIR)/* $(EQUIV_DIR)

# Four-lane derivative, sarmon4
# Its RTL is a copy of rtl/ with the derivative's own patch
# (sarmon4/four_lanes.patch, LANES = 4 and the points field), so the
# two-lane product's inputs stay as they are. Its design JSON names the copy
# and gives the bench the lane count by a define. Its layout runs the
# two-lane product's flow scripts with sarmon4/settings.tcl read after
# flow/settings.tcl, in build/sarmon4.
S4_DIR := build/sarmon4
S4_LANES := 4
S4_PATCHES := sarmon4/four_lanes.patch
S4_RTL_FILES := $(RTL_FILES:%=$(S4_DIR)/src/%)
S4_SETTINGS := $(SETTINGS) sarmon4/settings.tcl
S4_RTL_KEY := $(call hash,sarmon4 rtl,$(RTL_FILES) $(S4_PATCHES) design.json)
S4_SYNTH_KEY := $(call hash,$(S4_RTL_KEY) LANES=$(S4_LANES),$(LAYOUT_SDC) $(S4_SETTINGS) tools/synth.tcl tools/flow.mk)
S4_RTL_STAMP := $(call stamp,$(S4_DIR),rtl,$(S4_RTL_KEY))
S4_SYNTH_STAMP := $(call stamp,$(S4_DIR)/synth,synth,$(S4_SYNTH_KEY))
.PHONY: sarmon4-rtl sarmon4-synth

sarmon4-rtl: $(S4_RTL_STAMP)
sarmon4-synth: $(S4_SYNTH_STAMP)

$(S4_RTL_STAMP):
	@echo "sarmon4-rtl: $(words $(S4_PATCHES)) patches on a copy of rtl/"
	@rm -rf $(S4_DIR)/src $(S4_DIR)/rtl.*.done
	@mkdir -p $(S4_DIR)/src
	cp -r rtl $(S4_DIR)/src/
	@for patch in $(S4_PATCHES); do \
	    patch -p1 --no-backup-if-mismatch -d $(S4_DIR)/src < $$patch || exit 1; \
	done
	python3 -c "import json; d = json.load(open('design.json')); \
	    d['files'] = ['$(S4_DIR)/src/' + name for name in d['files']]; \
	    d['bench']['defines'] = {'LANES': '$(S4_LANES)'}; \
	    json.dump(d, open('$(S4_DIR)/design.json', 'w'), indent=2)"
	@touch $@

$(S4_SYNTH_STAMP): LANES := $(S4_LANES)
$(S4_SYNTH_STAMP): | $(S4_RTL_STAMP)
	@echo "sarmon4-synth: $(words $(S4_RTL_FILES)) RTL files, LANES = $(S4_LANES)"
	@mkdir -p $(S4_DIR)/synth
	@rm -f $(S4_DIR)/synth/synth.*.done
	PRODUCT_SETTINGS=sarmon4/settings.tcl $(SYNTHESIZE) $(S4_DIR)/synth $(FLOW_SDC) $(S4_RTL_FILES) \
	    > $(S4_DIR)/synth/synth.log 2>&1 \
	    || { tail -20 $(S4_DIR)/synth/synth.log; exit 1; }
	$(call check_synthesis_log,$(S4_DIR)/synth/synth.log)
	@grep -E 'FLOW-040' $(S4_DIR)/synth/synth.log || true
	@awk '/^cells /{print "sarmon4-synth: " $$2 " cells"}' $(S4_DIR)/synth/results.rpt
	@touch $@

# Derivative layout stages
S4_FLOW_DIR := $(S4_DIR)/flow
S4_LAYOUT := PRODUCT_SETTINGS=sarmon4/settings.tcl FLOW_DIR=$(S4_FLOW_DIR) $(LAYOUT)
S4_FLOORPLAN_KEY := $(call hash,$(S4_SYNTH_KEY),$(S4_SETTINGS) flow/floorplan.tcl)
S4_PAD_RING_KEY := $(call hash,$(S4_FLOORPLAN_KEY),$(S4_SETTINGS) flow/pad_ring.tcl)
S4_MACROS_KEY := $(call hash,$(S4_PAD_RING_KEY),$(S4_SETTINGS) flow/macros.tcl)
S4_SCAN_SWAP_KEY := $(call hash,$(S4_MACROS_KEY),$(S4_SETTINGS) flow/scan_swap.tcl)
S4_PDN_KEY := $(call hash,$(S4_SCAN_SWAP_KEY),$(S4_SETTINGS) flow/pdn.tcl)
S4_PLACE_KEY := $(call hash,$(S4_PDN_KEY),$(S4_SETTINGS) $(LAYOUT_SDC) flow/place.tcl flow/lane_guides.tcl flow/stitch.tcl flow/electrical.tcl)
S4_REPORT_KEY := $(call hash,$(S4_PLACE_KEY),$(S4_SETTINGS) $(LAYOUT_SDC) flow/timing.tcl flow/picture.tcl)
S4_ROUTE_INPUTS := $(S4_SETTINGS) $(LAYOUT_SDC) flow/scenes.tcl flow/electrical.tcl
S4_CTS_KEY := $(call hash,$(S4_PLACE_KEY),$(S4_ROUTE_INPUTS) flow/cts.tcl flow/gate_trees.tcl)
S4_SPARES_KEY := $(call hash,$(S4_CTS_KEY),$(S4_SETTINGS) flow/spares.tcl)
S4_GROUTE_KEY := $(call hash,$(S4_SPARES_KEY),$(S4_ROUTE_INPUTS) flow/groute.tcl)
S4_DROUTE_KEY := $(call hash,$(S4_GROUTE_KEY),$(S4_ROUTE_INPUTS) flow/droute.tcl)
S4_ECO_KEY := $(call hash,$(S4_DROUTE_KEY),$(S4_ROUTE_INPUTS) flow/eco.tcl)
S4_FINAL_KEY := $(call hash,$(S4_ECO_KEY),$(S4_ROUTE_INPUTS) flow/final.tcl)
S4_GDS_KEY := $(call hash,$(S4_FINAL_KEY),flow/gds.py)
S4_CHECK_KEY := $(call hash,$(S4_PLACE_KEY),$(S4_SETTINGS) scripts/check_floorplan.tcl)

S4_FLOORPLAN_STAMP := $(call stamp,$(S4_FLOW_DIR),1_floorplan,$(S4_FLOORPLAN_KEY))
S4_PAD_RING_STAMP := $(call stamp,$(S4_FLOW_DIR),2_pad_ring,$(S4_PAD_RING_KEY))
S4_MACROS_STAMP := $(call stamp,$(S4_FLOW_DIR),3_macros,$(S4_MACROS_KEY))
S4_SCAN_SWAP_STAMP := $(call stamp,$(S4_FLOW_DIR),4_scan_swap,$(S4_SCAN_SWAP_KEY))
S4_PDN_STAMP := $(call stamp,$(S4_FLOW_DIR),5_pdn,$(S4_PDN_KEY))
S4_PLACE_STAMP := $(call stamp,$(S4_FLOW_DIR),6_place,$(S4_PLACE_KEY))
S4_REPORT_STAMP := $(call stamp,$(S4_FLOW_DIR),6_place_reports,$(S4_REPORT_KEY))
S4_CTS_STAMP := $(call stamp,$(S4_FLOW_DIR),7_cts,$(S4_CTS_KEY))
S4_SPARES_STAMP := $(call stamp,$(S4_FLOW_DIR),8_spares,$(S4_SPARES_KEY))
S4_GROUTE_STAMP := $(call stamp,$(S4_FLOW_DIR),9_groute,$(S4_GROUTE_KEY))
S4_DROUTE_STAMP := $(call stamp,$(S4_FLOW_DIR),10_droute,$(S4_DROUTE_KEY))
S4_ECO_STAMP := $(call stamp,$(S4_FLOW_DIR),11_eco,$(S4_ECO_KEY))
S4_FINAL_STAMP := $(call stamp,$(S4_FLOW_DIR),final,$(S4_FINAL_KEY))
S4_GDS_STAMP := $(call stamp,$(S4_FLOW_DIR),final_gds,$(S4_GDS_KEY))
S4_CHECK_STAMP := $(call stamp,$(S4_FLOW_DIR),6_place_check,$(S4_CHECK_KEY))
.PHONY: floorplan-sarmon4 place-sarmon4 route-sarmon4 gds-sarmon4 check-floorplan-sarmon4

floorplan-sarmon4: $(S4_PDN_STAMP)
place-sarmon4: $(S4_REPORT_STAMP)
route-sarmon4: $(S4_FINAL_STAMP)
gds-sarmon4: $(S4_GDS_STAMP)
check-floorplan-sarmon4: $(S4_CHECK_STAMP)

define s4_layout_stage
$(2): | $(3)
	@echo "sarmon4 $(1): running"
	@mkdir -p $(S4_FLOW_DIR)
	@rm -f $(S4_FLOW_DIR)/$(1).*.done
	$(S4_LAYOUT) flow/$(4).tcl > $(S4_FLOW_DIR)/$(1).log 2>&1 || { tail -20 $(S4_FLOW_DIR)/$(1).log; exit 1; }
	$(call check_layout_log,$(S4_FLOW_DIR)/$(1).log)
	@grep -E '^($(4)|lane_guides):' $(S4_FLOW_DIR)/$(1).log || true
	@touch $$@
endef
$(eval $(call s4_layout_stage,1_floorplan,$(S4_FLOORPLAN_STAMP),$(S4_SYNTH_STAMP),floorplan))
$(eval $(call s4_layout_stage,2_pad_ring,$(S4_PAD_RING_STAMP),$(S4_FLOORPLAN_STAMP),pad_ring))
$(eval $(call s4_layout_stage,3_macros,$(S4_MACROS_STAMP),$(S4_PAD_RING_STAMP),macros))
$(eval $(call s4_layout_stage,4_scan_swap,$(S4_SCAN_SWAP_STAMP),$(S4_MACROS_STAMP),scan_swap))
$(eval $(call s4_layout_stage,5_pdn,$(S4_PDN_STAMP),$(S4_SCAN_SWAP_STAMP),pdn))
$(eval $(call s4_layout_stage,6_place,$(S4_PLACE_STAMP),$(S4_PDN_STAMP),place))
$(eval $(call s4_layout_stage,7_cts,$(S4_CTS_STAMP),$(S4_PLACE_STAMP),cts))
$(eval $(call s4_layout_stage,8_spares,$(S4_SPARES_STAMP),$(S4_CTS_STAMP),spares))
$(eval $(call s4_layout_stage,9_groute,$(S4_GROUTE_STAMP),$(S4_SPARES_STAMP),groute))
$(eval $(call s4_layout_stage,10_droute,$(S4_DROUTE_STAMP),$(S4_GROUTE_STAMP),droute))
$(eval $(call s4_layout_stage,11_eco,$(S4_ECO_STAMP),$(S4_DROUTE_STAMP),eco))
$(eval $(call s4_layout_stage,final,$(S4_FINAL_STAMP),$(S4_ECO_STAMP),final))

$(S4_GDS_STAMP): | $(S4_FINAL_STAMP)
	@echo "sarmon4 final_gds: running"
	@rm -f $(S4_FLOW_DIR)/final_gds.*.done
	klayout -zz -rd def_file=$(S4_FLOW_DIR)/final.def -rd gds_file=$(S4_FLOW_DIR)/final.gds \
	    -rd work_dir=$(S4_FLOW_DIR)/gds_work -r flow/gds.py > $(S4_FLOW_DIR)/final_gds.log 2>&1 \
	    || { tail -20 $(S4_FLOW_DIR)/final_gds.log; exit 1; }
	@grep -E '^gds:' $(S4_FLOW_DIR)/final_gds.log
	@touch $@

# Placed timing and picture of the derivative
$(S4_REPORT_STAMP): | $(S4_PLACE_STAMP)
	@rm -f $(S4_FLOW_DIR)/6_place_reports.*.done
	@for mode in func bist; do \
	    echo "sarmon4 timing: $$mode"; \
	    MODE=$$mode $(S4_LAYOUT) flow/timing.tcl > $(S4_FLOW_DIR)/6_place_timing_$$mode.log 2>&1 \
	        || { tail -20 $(S4_FLOW_DIR)/6_place_timing_$$mode.log; exit 1; }; \
	    grep -E '^timing:' $(S4_FLOW_DIR)/6_place_timing_$$mode.log; \
	done
	$(call check_layout_log,$(S4_FLOW_DIR)/6_place_timing_func.log)
	$(call check_layout_log,$(S4_FLOW_DIR)/6_place_timing_bist.log)
	PRODUCT_SETTINGS=sarmon4/settings.tcl PICTURE_DEF=$(S4_FLOW_DIR)/6_place.def PICTURE_PNG=$(S4_FLOW_DIR)/6_place.png \
	    $(PICTURE) flow/picture.tcl > $(S4_FLOW_DIR)/6_place_picture.log 2>&1 \
	    || { tail -20 $(S4_FLOW_DIR)/6_place_picture.log; exit 1; }
	@touch $@

$(S4_CHECK_STAMP): | $(S4_PLACE_STAMP)
	@rm -f $(S4_FLOW_DIR)/6_place_check.*.done
	PRODUCT_SETTINGS=sarmon4/settings.tcl CHECK_DEF=$(S4_FLOW_DIR)/6_place.def $(CHECK) scripts/check_floorplan.tcl
	@touch $@

# Congestion map of the derivative's first global route
# It maps the routing input that the flow folder holds, so S4_FLOW_DIR can
# name a trial's folder. The router writes the usage of every gcell and the
# picture shows the fuller direction of each around the middle macro row.
S4_CONGESTION_AREA := 950 1150 1650 1600
.PHONY: congestion-sarmon4
congestion-sarmon4:
	@test -f $(S4_FLOW_DIR)/8_spares.odb -a -f $(S4_FLOW_DIR)/8_spares.def \
	    || { echo "congestion-sarmon4: no routing input in $(S4_FLOW_DIR)"; exit 1; }
	$(S4_LAYOUT) flow/congestion.tcl > $(S4_FLOW_DIR)/congestion.log 2>&1 \
	    || { tail -20 $(S4_FLOW_DIR)/congestion.log; exit 1; }
	@grep -E '^congestion:' $(S4_FLOW_DIR)/congestion.log
	PRODUCT_SETTINGS=sarmon4/settings.tcl PICTURE_DEF=$(S4_FLOW_DIR)/8_spares.def \
	    PICTURE_GCELLS=$(S4_FLOW_DIR)/congestion_gcells.txt PICTURE_AREA="$(S4_CONGESTION_AREA)" \
	    PICTURE_RESOLUTION=1.6 PICTURE_PNG=$(S4_FLOW_DIR)/congestion.png \
	    $(PICTURE) flow/picture.tcl > $(S4_FLOW_DIR)/congestion_picture.log 2>&1 \
	    || { tail -20 $(S4_FLOW_DIR)/congestion_picture.log; exit 1; }
	@echo "congestion-sarmon4: $(S4_FLOW_DIR)/congestion.png"

# The derivative's floorplan check on the release's spoiled placement and on
# a placement with lane 0 over the wrong macro, each of which must fail
.PHONY: check-floorplan-bad-sarmon4
check-floorplan-bad-sarmon4: | $(S4_PLACE_STAMP)
	@for edit in tests/cases/floorplan_bad.tcl tests/cases/floorplan_lanes_bad.tcl; do \
	    log=$(S4_FLOW_DIR)/check_floorplan_bad_$$(basename $$edit .tcl).log; \
	    if PRODUCT_SETTINGS=sarmon4/settings.tcl CHECK_DEF=$(S4_FLOW_DIR)/6_place.def CHECK_EDIT=$$edit \
	        $(CHECK) scripts/check_floorplan.tcl > $$log 2>&1; then \
	        cat $$log; echo "check-floorplan-bad-sarmon4: the check passed $$edit"; exit 1; \
	    fi; \
	    grep -E 'FAIL' $$log; \
	done
	@grep -q 'lane 0: FAIL' $(S4_FLOW_DIR)/check_floorplan_bad_floorplan_lanes_bad.log \
	    || { echo "check-floorplan-bad-sarmon4: the lane check did not fail"; exit 1; }
	@echo "check-floorplan-bad-sarmon4: the check failed both bad placements, as it must"

# The derivative's equivalence, sign-off of its sources and early sign-off
S4_CONFIG := signoff/sarmon4.toml
.PHONY: equiv-sarmon4 signoff-ci-sarmon4 signoff-early-sarmon4 ci-flow-sarmon4

equiv-sarmon4: | $(S4_PLACE_STAMP)
	$(call prove_equivalence,$(S4_FLOW_DIR)/6_place.v,$(S4_DIR)/synth/stages,$(S4_RTL_FILES),$(S4_LANES),$(S4_DIR)/equiv)

signoff-ci-sarmon4: | $(S4_RTL_STAMP)
	signoff run $(S4_CONFIG) -j $(THREADS) --only $(CI_CHECKS) --out build/signoff/ci_sarmon4

signoff-early-sarmon4: | $(S4_PLACE_STAMP)
	signoff run $(S4_CONFIG) -j $(THREADS) --early $(S4_FLOW_DIR)/6_place.def --out build/signoff/early_sarmon4

ci-flow-sarmon4: place-sarmon4 check-floorplan-sarmon4 check-floorplan-bad-sarmon4

# The derivative's parasitics, delays and own checks of its final layout
S4_NETSIM_DIR := $(S4_DIR)/netsim
S4_PARASITICS_KEY := $(call hash,$(S4_FINAL_KEY),$(S4_SETTINGS) flow/extract.tcl)
S4_SDF_KEY := $(call hash,$(S4_PARASITICS_KEY),$(S4_SETTINGS) $(SDC_FILES) flow/sdf.tcl)
S4_PARASITICS_STAMP := $(call stamp,$(S4_FLOW_DIR),parasitics,$(S4_PARASITICS_KEY))
S4_SDF_STAMP := $(call stamp,$(S4_NETSIM_DIR),sdf,$(S4_SDF_KEY))
S4_NETSIM_TARGETS := $(NETSIM_TARGETS:%=%-sarmon4)
.PHONY: parasitics-sarmon4 sdf-sarmon4 check-physical-sarmon4 check-physical-bad-sarmon4 $(S4_NETSIM_TARGETS)

parasitics-sarmon4: $(S4_PARASITICS_STAMP)
sdf-sarmon4: $(S4_SDF_STAMP)

$(S4_PARASITICS_STAMP): | $(S4_FINAL_STAMP)
	@echo "sarmon4 parasitics: running"
	@rm -f $(S4_FLOW_DIR)/parasitics.*.done
	PRODUCT_SETTINGS=sarmon4/settings.tcl FLOW_DIR=$(S4_FLOW_DIR) $(EXTRACT) flow/extract.tcl \
	    > $(S4_FLOW_DIR)/parasitics.log 2>&1 || { tail -20 $(S4_FLOW_DIR)/parasitics.log; exit 1; }
	@if grep -E '\[ERROR' $(S4_FLOW_DIR)/parasitics.log; then exit 1; fi
	@grep -E '^extract:' $(S4_FLOW_DIR)/parasitics.log
	@touch $@

$(S4_SDF_STAMP): | $(S4_PARASITICS_STAMP)
	@mkdir -p $(S4_NETSIM_DIR)
	@rm -f $(S4_NETSIM_DIR)/sdf.*.done
	@for corner in slow fast; do \
	    echo "sarmon4 sdf: $$corner"; \
	    CORNER=$$corner SDF_DIR=$(S4_NETSIM_DIR) $(S4_LAYOUT) flow/sdf.tcl > $(S4_NETSIM_DIR)/sdf_$$corner.log 2>&1 \
	        || { tail -20 $(S4_NETSIM_DIR)/sdf_$$corner.log; exit 1; }; \
	    grep -E '^sdf:' $(S4_NETSIM_DIR)/sdf_$$corner.log; \
	done
	$(call check_layout_log,$(S4_NETSIM_DIR)/sdf_slow.log)
	$(call check_layout_log,$(S4_NETSIM_DIR)/sdf_fast.log)
	@touch $@

$(S4_NETSIM_TARGETS): %-sarmon4: | $(S4_FINAL_STAMP)
	$(MAKE) --no-print-directory -f tools/sim.mk NETLIST=$(S4_FLOW_DIR)/final.v NETSIM_BUILD=$(S4_NETSIM_DIR) $*

$(NETSIM_SDF_TARGETS:%=%-sarmon4): | $(S4_SDF_STAMP)

check-physical-sarmon4: | $(S4_FINAL_STAMP)
	PRODUCT_SETTINGS=sarmon4/settings.tcl CHECK_DEF=$(S4_FLOW_DIR)/final.def $(CHECK) scripts/check_physical.tcl

check-physical-bad-sarmon4: | $(S4_FINAL_STAMP)
	@if PRODUCT_SETTINGS=sarmon4/settings.tcl CHECK_DEF=$(S4_FLOW_DIR)/final.def CHECK_EDIT=tests/cases/physical_bad.tcl \
	    $(CHECK) scripts/check_physical.tcl > $(S4_FLOW_DIR)/check_physical_bad.log 2>&1; then \
	    cat $(S4_FLOW_DIR)/check_physical_bad.log; \
	    echo "check-physical-bad-sarmon4: the check passed a bad layout"; exit 1; \
	fi
	@grep -E 'FAIL' $(S4_FLOW_DIR)/check_physical_bad.log
	@echo "check-physical-bad-sarmon4: the check failed the bad layout, as it must"

# Small copies of the derivative's placed and routed pictures
runs/sarmon4_placed.png: | $(S4_REPORT_STAMP)
	convert $(S4_FLOW_DIR)/6_place.png -resize 480x480 $@

runs/sarmon4_routed.png: | $(S4_FINAL_STAMP)
	PRODUCT_SETTINGS=sarmon4/settings.tcl PICTURE_DEF=$(S4_FLOW_DIR)/final.def PICTURE_PNG=$(S4_FLOW_DIR)/final.png \
	    $(PICTURE) flow/picture.tcl > $(S4_FLOW_DIR)/final_picture.log 2>&1 \
	    || { tail -20 $(S4_FLOW_DIR)/final_picture.log; exit 1; }
	convert $(S4_FLOW_DIR)/final.png -resize 640x640 $@

# The kit's extra DRC rules on the derivative's GDS, as drc-extra does
S4_DRC_EXTRA_CONFIG := build/signoff/sarmon4_extra.toml
S4_DRC_EXTRA_OUT := build/signoff/drc_extra_sarmon4
.PHONY: drc-extra-sarmon4

drc-extra-sarmon4: | $(S4_GDS_STAMP)
	@mkdir -p $(dir $(S4_DRC_EXTRA_CONFIG))
	sed -e 's/^extra_rules = false$$/extra_rules = true/' -e 's/^patience = .*/patience = 20/' \
	    $(S4_CONFIG) > $(S4_DRC_EXTRA_CONFIG)
	@grep -q '^extra_rules = true$$' $(S4_DRC_EXTRA_CONFIG) || { echo "drc-extra-sarmon4: no extra_rules line to turn on"; exit 1; }
	signoff run $(S4_DRC_EXTRA_CONFIG) -j 6 --only drc --out $(S4_DRC_EXTRA_OUT)

# The kit's decks around the kit's own cells
# Sign-off's DRC counts no marker inside a kit pad, bond pad or SRAM, so the
# kit's main and extra rules run again on windows around those cells, which
# shows a via or wire of the flow that clashes with the cell's own layout.
# Its bad inputs are those of KIT_CELLS_FAULTS.
.PHONY: drc-kit-cells-sarmon4 drc-kit-cells-bad-sarmon4

drc-kit-cells-sarmon4: | $(S4_GDS_STAMP)
	python3 scripts/drc_kit_cells.py $(S4_FLOW_DIR)/final.gds build/drc_kit_cells/sarmon4 $(THREADS)

drc-kit-cells-bad-sarmon4: | $(S4_GDS_STAMP)
	$(call kit_cells_bad,$(S4_FLOW_DIR)/final.gds,build/drc_kit_cells/sarmon4_bad)

# Derivative hand-off views, in a folder of their own
S4_HANDOFF_DIR := $(S4_DIR)/handoff
.PHONY: handoff-sarmon4 pads-sarmon4 check-views-sarmon4 check-views-bad-sarmon4

handoff-sarmon4: | $(S4_GDS_STAMP) $(S4_PARASITICS_STAMP)
	@rm -rf $(S4_HANDOFF_DIR)
	@mkdir -p $(S4_HANDOFF_DIR)
	@for corner in $(HANDOFF_CORNERS); do \
	    echo "sarmon4 handoff: $$corner"; \
	    CORNER=$$corner HANDOFF_DIR=$(S4_HANDOFF_DIR) $(S4_LAYOUT) flow/handoff.tcl > $(S4_HANDOFF_DIR)/$$corner.log 2>&1 \
	        || { tail -20 $(S4_HANDOFF_DIR)/$$corner.log; exit 1; }; \
	    grep -E '^handoff:' $(S4_HANDOFF_DIR)/$$corner.log; \
	    cp $(S4_FLOW_DIR)/sarmon_chip_$$corner.spef $(S4_HANDOFF_DIR)/; \
	done
	$(call check_layout_log,$(S4_HANDOFF_DIR)/slow.log)
	cp $(S4_FLOW_DIR)/final.gds $(S4_HANDOFF_DIR)/sarmon_chip.gds
	cp $(S4_FLOW_DIR)/final.v $(S4_HANDOFF_DIR)/sarmon_chip.v
	mkdir -p $(S4_HANDOFF_DIR)/sdc
	cp $(SDC_FILES) $(S4_HANDOFF_DIR)/sdc/
	$(MAKE) --no-print-directory pads-sarmon4
	cp $(S4_FLOW_DIR)/pads.rst $(S4_HANDOFF_DIR)/pads.rst
	@ls $(S4_HANDOFF_DIR)

$(S4_FLOW_DIR)/pads.rst: $(S4_FINAL_STAMP) scripts/pad_list.tcl
	PRODUCT_SETTINGS=sarmon4/settings.tcl PADS_DEF=$(S4_FLOW_DIR)/final.def PADS_RST=$@ \
	    $(CHECK) scripts/pad_list.tcl > $(S4_FLOW_DIR)/pads.log 2>&1 \
	    || { tail -20 $(S4_FLOW_DIR)/pads.log; exit 1; }
	@grep -E '^pad_list:' $(S4_FLOW_DIR)/pads.log

# The derivative's die is wider, so its bond pad centres move: every other
# column must equal doc/pads.rst, and the move of each side is printed.
PAD_CENTRE := ^     - [0-9.]+, [0-9.]+$$

pads-sarmon4: $(S4_FLOW_DIR)/pads.rst
	@grep -vE '$(PAD_CENTRE)' doc/pads.rst > $(S4_FLOW_DIR)/pads_release.txt
	@grep -vE '$(PAD_CENTRE)' $(S4_FLOW_DIR)/pads.rst > $(S4_FLOW_DIR)/pads_derivative.txt
	@if ! diff -u $(S4_FLOW_DIR)/pads_release.txt $(S4_FLOW_DIR)/pads_derivative.txt; then \
	    echo "pads-sarmon4: the derivative's pads differ from doc/pads.rst beyond their centres"; exit 1; fi
	@grep -E '^   \* - [a-z]|$(PAD_CENTRE)' doc/pads.rst | paste - - > $(S4_FLOW_DIR)/pads_moves.txt
	@grep -E '$(PAD_CENTRE)' $(S4_FLOW_DIR)/pads.rst | paste $(S4_FLOW_DIR)/pads_moves.txt - \
	    | awk -F'\t' '{ split($$2, a, /[ ,]+/); split($$3, b, /[ ,]+/); side = $$1; sub(/.*- /, "", side); \
	        move = sprintf("%+.1f, %+.1f", b[3] - a[3], b[4] - a[4]); \
	        if (!(side in seen)) { seen[side] = move; order[++n] = side } \
	        else if (seen[side] != move) { seen[side] = seen[side] " and others" } } \
	        END { for (i = 1; i <= n; i++) printf "pads-sarmon4: %s side, bond pad centres moved by %s um\n", order[i], seen[order[i]] }'
	@echo "pads-sarmon4: the derivative's pads match doc/pads.rst but for their centres"

# The derivative's timing models against its last whole sign-off run
check-views-sarmon4:
	@failed=0; \
	for pair in $(VIEWS_CORNERS); do \
	    view=$${pair%%:*}; corner=$${pair#*:}; \
	    $(call check_views,$$view,$$corner,$(S4_HANDOFF_DIR),$(S4_SIGNOFF_OUT)) \
	        > $(S4_HANDOFF_DIR)/check_views_$$view.log 2>&1 || failed=1; \
	    grep -E '^check_views: (FAIL|PASS|not compared)' $(S4_HANDOFF_DIR)/check_views_$$view.log \
	        || { echo "check-views-sarmon4: no verdict for $$view"; failed=1; }; \
	done; \
	test $$failed -eq 0

check-views-bad-sarmon4:
	@if $(call check_views,fast,slow_1p08V_125C,$(S4_HANDOFF_DIR),$(S4_SIGNOFF_OUT)) \
	    > $(S4_HANDOFF_DIR)/check_views_bad.log 2>&1; then \
	    echo "check-views-bad-sarmon4: the check passed the fast model at the slow corner"; exit 1; \
	fi
	@grep -E '^check_views: FAIL,' $(S4_HANDOFF_DIR)/check_views_bad.log
	@echo "check-views-bad-sarmon4: the check failed the fast model at the slow corner, as it must"

# make signoff builds the derivative's layout too
signoff: | $(S4_GDS_STAMP) $(S4_SYNTH_STAMP)

# Low-power revision, sarmon_lp
# The two-lane chip rebuilt from synthesis with its holding registers behind
# clock gates. Its RTL is a copy of rtl/ with the revision's power patches.
# Its synthesis infers the gates from the load enables and reads the revision's
# synthesis constraints. Its layout runs the release's flow scripts with
# sarmon_lp/settings.tcl read after flow/settings.tcl, in build/sarmon_lp,
# on the release's die, pad ring, macro places and power grid.
LP_DIR := build/sarmon_lp
LP_POWER_PATCHES := $(sort $(wildcard sarmon_lp/*.patch))
LP_PATCHES := $(LP_POWER_PATCHES)
LP_RTL_FILES := $(RTL_FILES:%=$(LP_DIR)/src/%)
LP_SETTINGS := $(SETTINGS) sarmon_lp/settings.tcl
LP_SYNTH_SDC := constraints/synthesis_lp.sdc
LP_RTL_KEY := $(call hash,sarmon_lp rtl,$(RTL_FILES) $(LP_PATCHES) design.json)
LP_SYNTH_KEY := $(call hash,$(LP_RTL_KEY) LANES=$(LANES),$(LAYOUT_SDC) $(LP_SYNTH_SDC) $(LP_SETTINGS) \
    tools/synth.tcl tools/synth_apart.tcl tools/flow.mk)
LP_RTL_STAMP := $(call stamp,$(LP_DIR),rtl,$(LP_RTL_KEY))
LP_SYNTH_STAMP := $(call stamp,$(LP_DIR)/synth,synth,$(LP_SYNTH_KEY))
.PHONY: rtl-lp synth-lp

rtl-lp: $(LP_RTL_STAMP)
synth-lp: $(LP_SYNTH_STAMP)

$(LP_RTL_STAMP):
	@echo "rtl-lp: $(words $(LP_PATCHES)) patches on a copy of rtl/"
	@rm -rf $(LP_DIR)/src $(LP_DIR)/rtl.*.done
	@mkdir -p $(LP_DIR)/src
	cp -r rtl $(LP_DIR)/src/
	@for patch in $(LP_PATCHES); do \
	    patch -p1 --no-backup-if-mismatch -d $(LP_DIR)/src < $$patch || exit 1; \
	done
	python3 -c "import json; d = json.load(open('design.json')); \
	    d['files'] = ['$(LP_DIR)/src/' + name for name in d['files']]; \
	    json.dump(d, open('$(LP_DIR)/design.json', 'w'), indent=2)"
	@touch $@

# Synthesis, and the gates and gated registers of each unit
$(LP_SYNTH_STAMP): | $(LP_RTL_STAMP)
	@echo "synth-lp: $(words $(LP_RTL_FILES)) RTL files, LANES = $(LANES)"
	@mkdir -p $(LP_DIR)/synth
	@rm -f $(LP_DIR)/synth/synth.*.done
	PRODUCT_SETTINGS=sarmon_lp/settings.tcl $(SYNTHESIZE) $(LP_DIR)/synth $(LP_SYNTH_SDC) $(LP_RTL_FILES) \
	    > $(LP_DIR)/synth/synth.log 2>&1 \
	    || { tail -20 $(LP_DIR)/synth/synth.log; exit 1; }
	$(call check_synthesis_log,$(LP_DIR)/synth/synth.log)
	$(call synthesize_apart,$(LP_DIR)/synth,$(LP_RTL_FILES))
	@awk '/^cells /{print "synth-lp: " $$2 " cells"}' $(LP_DIR)/synth/results.rpt
	tclsh scripts/clock_gates.tcl $(LP_DIR)/synth/sarmon_chip.v > $(LP_DIR)/synth/clock_gates.rpt
	@cat $(LP_DIR)/synth/clock_gates.rpt
	@touch $@

# Revision layout stages
LP_FLOW_DIR := $(LP_DIR)/flow
LP_LAYOUT := PRODUCT_SETTINGS=sarmon_lp/settings.tcl FLOW_DIR=$(LP_FLOW_DIR) $(LAYOUT)
LP_FLOORPLAN_KEY := $(call hash,$(LP_SYNTH_KEY),$(LP_SETTINGS) flow/floorplan.tcl)
LP_PAD_RING_KEY := $(call hash,$(LP_FLOORPLAN_KEY),$(LP_SETTINGS) flow/pad_ring.tcl)
LP_MACROS_KEY := $(call hash,$(LP_PAD_RING_KEY),$(LP_SETTINGS) flow/macros.tcl)
LP_SCAN_SWAP_KEY := $(call hash,$(LP_MACROS_KEY),$(LP_SETTINGS) flow/scan_swap.tcl)
LP_PDN_KEY := $(call hash,$(LP_SCAN_SWAP_KEY),$(LP_SETTINGS) flow/pdn.tcl)
LP_PLACE_KEY := $(call hash,$(LP_PDN_KEY),$(LP_SETTINGS) $(LAYOUT_SDC) flow/place.tcl flow/stitch.tcl flow/electrical.tcl)
LP_REPORT_KEY := $(call hash,$(LP_PLACE_KEY),$(LP_SETTINGS) $(LAYOUT_SDC) flow/timing.tcl flow/picture.tcl)
LP_ROUTE_INPUTS := $(LP_SETTINGS) $(LAYOUT_SDC) flow/scenes.tcl flow/electrical.tcl
LP_CTS_KEY := $(call hash,$(LP_PLACE_KEY),$(LP_ROUTE_INPUTS) flow/cts.tcl flow/gate_trees.tcl)
LP_SPARES_KEY := $(call hash,$(LP_CTS_KEY),$(LP_SETTINGS) flow/spares.tcl)
LP_GROUTE_KEY := $(call hash,$(LP_SPARES_KEY),$(LP_ROUTE_INPUTS) flow/groute.tcl)
LP_DROUTE_KEY := $(call hash,$(LP_GROUTE_KEY),$(LP_ROUTE_INPUTS) flow/droute.tcl)
LP_ECO_KEY := $(call hash,$(LP_DROUTE_KEY),$(LP_ROUTE_INPUTS) flow/eco.tcl)
LP_FINAL_KEY := $(call hash,$(LP_ECO_KEY),$(LP_ROUTE_INPUTS) flow/final.tcl)
LP_GDS_KEY := $(call hash,$(LP_FINAL_KEY),flow/gds.py)
LP_CHECK_KEY := $(call hash,$(LP_PLACE_KEY),$(LP_SETTINGS) scripts/check_floorplan.tcl)

LP_FLOORPLAN_STAMP := $(call stamp,$(LP_FLOW_DIR),1_floorplan,$(LP_FLOORPLAN_KEY))
LP_PAD_RING_STAMP := $(call stamp,$(LP_FLOW_DIR),2_pad_ring,$(LP_PAD_RING_KEY))
LP_MACROS_STAMP := $(call stamp,$(LP_FLOW_DIR),3_macros,$(LP_MACROS_KEY))
LP_SCAN_SWAP_STAMP := $(call stamp,$(LP_FLOW_DIR),4_scan_swap,$(LP_SCAN_SWAP_KEY))
LP_PDN_STAMP := $(call stamp,$(LP_FLOW_DIR),5_pdn,$(LP_PDN_KEY))
LP_PLACE_STAMP := $(call stamp,$(LP_FLOW_DIR),6_place,$(LP_PLACE_KEY))
LP_REPORT_STAMP := $(call stamp,$(LP_FLOW_DIR),6_place_reports,$(LP_REPORT_KEY))
LP_CTS_STAMP := $(call stamp,$(LP_FLOW_DIR),7_cts,$(LP_CTS_KEY))
LP_SPARES_STAMP := $(call stamp,$(LP_FLOW_DIR),8_spares,$(LP_SPARES_KEY))
LP_GROUTE_STAMP := $(call stamp,$(LP_FLOW_DIR),9_groute,$(LP_GROUTE_KEY))
LP_DROUTE_STAMP := $(call stamp,$(LP_FLOW_DIR),10_droute,$(LP_DROUTE_KEY))
LP_ECO_STAMP := $(call stamp,$(LP_FLOW_DIR),11_eco,$(LP_ECO_KEY))
LP_FINAL_STAMP := $(call stamp,$(LP_FLOW_DIR),final,$(LP_FINAL_KEY))
LP_GDS_STAMP := $(call stamp,$(LP_FLOW_DIR),final_gds,$(LP_GDS_KEY))
LP_CHECK_STAMP := $(call stamp,$(LP_FLOW_DIR),6_place_check,$(LP_CHECK_KEY))
.PHONY: floorplan-lp place-lp route-lp gds-lp check-floorplan-lp

floorplan-lp: $(LP_PDN_STAMP)
place-lp: $(LP_REPORT_STAMP)
route-lp: $(LP_FINAL_STAMP)
gds-lp: $(LP_GDS_STAMP)
check-floorplan-lp: $(LP_CHECK_STAMP)

define lp_layout_stage
$(2): | $(3)
	@echo "sarmon_lp $(1): running"
	@mkdir -p $(LP_FLOW_DIR)
	@rm -f $(LP_FLOW_DIR)/$(1).*.done
	$(LP_LAYOUT) flow/$(4).tcl > $(LP_FLOW_DIR)/$(1).log 2>&1 || { tail -20 $(LP_FLOW_DIR)/$(1).log; exit 1; }
	$(call check_layout_log,$(LP_FLOW_DIR)/$(1).log)
	@grep -E '^$(4):' $(LP_FLOW_DIR)/$(1).log || true
	@touch $$@
endef
$(eval $(call lp_layout_stage,1_floorplan,$(LP_FLOORPLAN_STAMP),$(LP_SYNTH_STAMP),floorplan))
$(eval $(call lp_layout_stage,2_pad_ring,$(LP_PAD_RING_STAMP),$(LP_FLOORPLAN_STAMP),pad_ring))
$(eval $(call lp_layout_stage,3_macros,$(LP_MACROS_STAMP),$(LP_PAD_RING_STAMP),macros))
$(eval $(call lp_layout_stage,4_scan_swap,$(LP_SCAN_SWAP_STAMP),$(LP_MACROS_STAMP),scan_swap))
$(eval $(call lp_layout_stage,5_pdn,$(LP_PDN_STAMP),$(LP_SCAN_SWAP_STAMP),pdn))
$(eval $(call lp_layout_stage,6_place,$(LP_PLACE_STAMP),$(LP_PDN_STAMP),place))
$(eval $(call lp_layout_stage,7_cts,$(LP_CTS_STAMP),$(LP_PLACE_STAMP),cts))
$(eval $(call lp_layout_stage,8_spares,$(LP_SPARES_STAMP),$(LP_CTS_STAMP),spares))
$(eval $(call lp_layout_stage,9_groute,$(LP_GROUTE_STAMP),$(LP_SPARES_STAMP),groute))
$(eval $(call lp_layout_stage,10_droute,$(LP_DROUTE_STAMP),$(LP_GROUTE_STAMP),droute))
$(eval $(call lp_layout_stage,11_eco,$(LP_ECO_STAMP),$(LP_DROUTE_STAMP),eco))
$(eval $(call lp_layout_stage,final,$(LP_FINAL_STAMP),$(LP_ECO_STAMP),final))

$(LP_GDS_STAMP): | $(LP_FINAL_STAMP)
	@echo "sarmon_lp final_gds: running"
	@rm -f $(LP_FLOW_DIR)/final_gds.*.done
	klayout -zz -rd def_file=$(LP_FLOW_DIR)/final.def -rd gds_file=$(LP_FLOW_DIR)/final.gds \
	    -rd work_dir=$(LP_FLOW_DIR)/gds_work -r flow/gds.py > $(LP_FLOW_DIR)/final_gds.log 2>&1 \
	    || { tail -20 $(LP_FLOW_DIR)/final_gds.log; exit 1; }
	@grep -E '^gds:' $(LP_FLOW_DIR)/final_gds.log
	@touch $@

# Placed timing and picture of the revision
$(LP_REPORT_STAMP): | $(LP_PLACE_STAMP)
	@rm -f $(LP_FLOW_DIR)/6_place_reports.*.done
	@for mode in func bist; do \
	    echo "sarmon_lp timing: $$mode"; \
	    MODE=$$mode $(LP_LAYOUT) flow/timing.tcl > $(LP_FLOW_DIR)/6_place_timing_$$mode.log 2>&1 \
	        || { tail -20 $(LP_FLOW_DIR)/6_place_timing_$$mode.log; exit 1; }; \
	    grep -E '^timing:' $(LP_FLOW_DIR)/6_place_timing_$$mode.log; \
	done
	$(call check_layout_log,$(LP_FLOW_DIR)/6_place_timing_func.log)
	$(call check_layout_log,$(LP_FLOW_DIR)/6_place_timing_bist.log)
	PRODUCT_SETTINGS=sarmon_lp/settings.tcl PICTURE_DEF=$(LP_FLOW_DIR)/6_place.def PICTURE_PNG=$(LP_FLOW_DIR)/6_place.png \
	    $(PICTURE) flow/picture.tcl > $(LP_FLOW_DIR)/6_place_picture.log 2>&1 \
	    || { tail -20 $(LP_FLOW_DIR)/6_place_picture.log; exit 1; }
	@touch $@

$(LP_CHECK_STAMP): | $(LP_PLACE_STAMP)
	@rm -f $(LP_FLOW_DIR)/6_place_check.*.done
	PRODUCT_SETTINGS=sarmon_lp/settings.tcl CHECK_DEF=$(LP_FLOW_DIR)/6_place.def $(CHECK) scripts/check_floorplan.tcl
	@touch $@

# The revision's floorplan check on the release's spoiled placement, which
# must fail
.PHONY: check-floorplan-bad-lp
check-floorplan-bad-lp: | $(LP_PLACE_STAMP)
	@if PRODUCT_SETTINGS=sarmon_lp/settings.tcl CHECK_DEF=$(LP_FLOW_DIR)/6_place.def CHECK_EDIT=tests/cases/floorplan_bad.tcl \
	    $(CHECK) scripts/check_floorplan.tcl > $(LP_FLOW_DIR)/check_floorplan_bad.log 2>&1; then \
	    cat $(LP_FLOW_DIR)/check_floorplan_bad.log; \
	    echo "check-floorplan-bad-lp: the check passed a bad placement"; exit 1; \
	fi
	@grep -E 'FAIL' $(LP_FLOW_DIR)/check_floorplan_bad.log
	@echo "check-floorplan-bad-lp: the check failed the bad placement, as it must"

# The revision's equivalence, sign-off of its sources and early sign-off
LP_CONFIG := signoff/sarmon_lp.toml
.PHONY: equiv-lp signoff-ci-lp signoff-early-lp ci-flow-lp

equiv-lp: | $(LP_PLACE_STAMP)
	$(call prove_equivalence,$(LP_FLOW_DIR)/6_place.v,$(LP_DIR)/synth/stages,$(LP_RTL_FILES),$(LANES),$(LP_DIR)/equiv)

signoff-ci-lp: | $(LP_RTL_STAMP)
	signoff run $(LP_CONFIG) -j $(THREADS) --only $(CI_CHECKS) --out build/signoff/ci_lp

signoff-early-lp: | $(LP_PLACE_STAMP)
	signoff run $(LP_CONFIG) -j $(THREADS) --early $(LP_FLOW_DIR)/6_place.def --out build/signoff/early_lp

ci-flow-lp: place-lp check-floorplan-lp check-floorplan-bad-lp

# The revision's parasitics, delays and own checks of its final layout
LP_NETSIM_DIR := $(LP_DIR)/netsim
LP_PARASITICS_KEY := $(call hash,$(LP_FINAL_KEY),$(LP_SETTINGS) flow/extract.tcl)
LP_SDF_KEY := $(call hash,$(LP_PARASITICS_KEY),$(LP_SETTINGS) $(SDC_FILES) flow/sdf.tcl)
LP_PARASITICS_STAMP := $(call stamp,$(LP_FLOW_DIR),parasitics,$(LP_PARASITICS_KEY))
LP_SDF_STAMP := $(call stamp,$(LP_NETSIM_DIR),sdf,$(LP_SDF_KEY))
LP_NETSIM_TARGETS := $(NETSIM_TARGETS:%=%-lp)
.PHONY: parasitics-lp sdf-lp check-physical-lp check-physical-bad-lp $(LP_NETSIM_TARGETS)

parasitics-lp: $(LP_PARASITICS_STAMP)
sdf-lp: $(LP_SDF_STAMP)

$(LP_PARASITICS_STAMP): | $(LP_FINAL_STAMP)
	@echo "sarmon_lp parasitics: running"
	@rm -f $(LP_FLOW_DIR)/parasitics.*.done
	PRODUCT_SETTINGS=sarmon_lp/settings.tcl FLOW_DIR=$(LP_FLOW_DIR) $(EXTRACT) flow/extract.tcl \
	    > $(LP_FLOW_DIR)/parasitics.log 2>&1 || { tail -20 $(LP_FLOW_DIR)/parasitics.log; exit 1; }
	@if grep -E '\[ERROR' $(LP_FLOW_DIR)/parasitics.log; then exit 1; fi
	@grep -E '^extract:' $(LP_FLOW_DIR)/parasitics.log
	@touch $@

$(LP_SDF_STAMP): | $(LP_PARASITICS_STAMP)
	@mkdir -p $(LP_NETSIM_DIR)
	@rm -f $(LP_NETSIM_DIR)/sdf.*.done
	@for corner in slow fast; do \
	    echo "sarmon_lp sdf: $$corner"; \
	    CORNER=$$corner SDF_DIR=$(LP_NETSIM_DIR) $(LP_LAYOUT) flow/sdf.tcl > $(LP_NETSIM_DIR)/sdf_$$corner.log 2>&1 \
	        || { tail -20 $(LP_NETSIM_DIR)/sdf_$$corner.log; exit 1; }; \
	    grep -E '^sdf:' $(LP_NETSIM_DIR)/sdf_$$corner.log; \
	done
	$(call check_layout_log,$(LP_NETSIM_DIR)/sdf_slow.log)
	$(call check_layout_log,$(LP_NETSIM_DIR)/sdf_fast.log)
	@touch $@

$(LP_NETSIM_TARGETS): %-lp: | $(LP_FINAL_STAMP)
	$(MAKE) --no-print-directory -f tools/sim.mk NETLIST=$(LP_FLOW_DIR)/final.v NETSIM_BUILD=$(LP_NETSIM_DIR) $*

$(NETSIM_SDF_TARGETS:%=%-lp): | $(LP_SDF_STAMP)

# Scan shift on the revision's netlist with the test enable of one inferred
# clock gate tied low, which must lose bits of its chain
.PHONY: sim-scan-gate-tied-lp
LP_GATE_TIED_NETLIST := $(LP_NETSIM_DIR)/gate_tied.v

sim-scan-gate-tied-lp: | $(LP_FINAL_STAMP)
	@mkdir -p $(LP_NETSIM_DIR)/gate_tied
	awk -f tests/cases/netlist_gate_tied.awk $(LP_FLOW_DIR)/final.v > $(LP_GATE_TIED_NETLIST)
	@if cmp -s $(LP_FLOW_DIR)/final.v $(LP_GATE_TIED_NETLIST); then \
	    echo "sim-scan-gate-tied-lp: the edit changed nothing"; exit 1; fi
	@if $(MAKE) --no-print-directory -f tools/sim.mk NETLIST=$(LP_GATE_TIED_NETLIST) \
	    NETSIM_BUILD=$(LP_NETSIM_DIR)/gate_tied sim-scan > $(LP_NETSIM_DIR)/gate_tied.log 2>&1; then \
	    echo "sim-scan-gate-tied-lp: the scan shift passed with a gate's test enable tied"; exit 1; \
	fi
	@grep -E 'mismatch|FAIL|ERROR' $(LP_NETSIM_DIR)/gate_tied.log | head -5
	@echo "sim-scan-gate-tied-lp: the scan shift lost bits behind the tied gate, as it must"

check-physical-lp: | $(LP_FINAL_STAMP)
	PRODUCT_SETTINGS=sarmon_lp/settings.tcl CHECK_DEF=$(LP_FLOW_DIR)/final.def $(CHECK) scripts/check_physical.tcl

check-physical-bad-lp: | $(LP_FINAL_STAMP)
	@if PRODUCT_SETTINGS=sarmon_lp/settings.tcl CHECK_DEF=$(LP_FLOW_DIR)/final.def CHECK_EDIT=tests/cases/physical_bad.tcl \
	    $(CHECK) scripts/check_physical.tcl > $(LP_FLOW_DIR)/check_physical_bad.log 2>&1; then \
	    cat $(LP_FLOW_DIR)/check_physical_bad.log; \
	    echo "check-physical-bad-lp: the check passed a bad layout"; exit 1; \
	fi
	@grep -E 'FAIL' $(LP_FLOW_DIR)/check_physical_bad.log
	@echo "check-physical-bad-lp: the check failed the bad layout, as it must"

# Small copies of the revision's placed and routed pictures
runs/lp_placed.png: | $(LP_REPORT_STAMP)
	convert $(LP_FLOW_DIR)/6_place.png -resize 480x480 $@

runs/lp_routed.png: | $(LP_FINAL_STAMP)
	PRODUCT_SETTINGS=sarmon_lp/settings.tcl PICTURE_DEF=$(LP_FLOW_DIR)/final.def PICTURE_PNG=$(LP_FLOW_DIR)/final.png \
	    $(PICTURE) flow/picture.tcl > $(LP_FLOW_DIR)/final_picture.log 2>&1 \
	    || { tail -20 $(LP_FLOW_DIR)/final_picture.log; exit 1; }
	convert $(LP_FLOW_DIR)/final.png -resize 640x640 $@

# The kit's extra DRC rules on the revision's GDS, as drc-extra does
LP_DRC_EXTRA_CONFIG := build/signoff/sarmon_lp_extra.toml
LP_DRC_EXTRA_OUT := build/signoff/drc_extra_lp
.PHONY: drc-extra-lp

drc-extra-lp: | $(LP_GDS_STAMP)
	@mkdir -p $(dir $(LP_DRC_EXTRA_CONFIG))
	sed -e 's/^extra_rules = false$$/extra_rules = true/' -e 's/^patience = .*/patience = 20/' \
	    $(LP_CONFIG) > $(LP_DRC_EXTRA_CONFIG)
	@grep -q '^extra_rules = true$$' $(LP_DRC_EXTRA_CONFIG) || { echo "drc-extra-lp: no extra_rules line to turn on"; exit 1; }
	signoff run $(LP_DRC_EXTRA_CONFIG) -j 6 --only drc --out $(LP_DRC_EXTRA_OUT)

# The kit's decks around the kit's own cells
# Sign-off's DRC counts no marker inside a kit pad, bond pad or SRAM, so the
# kit's main and extra rules run again on windows around those cells, which
# shows a via or wire of the flow that clashes with the cell's own layout.
# Its bad inputs are those of KIT_CELLS_FAULTS.
.PHONY: drc-kit-cells-lp drc-kit-cells-bad-lp

drc-kit-cells-lp: | $(LP_GDS_STAMP)
	python3 scripts/drc_kit_cells.py $(LP_FLOW_DIR)/final.gds build/drc_kit_cells/sarmon_lp $(THREADS)

drc-kit-cells-bad-lp: | $(LP_GDS_STAMP)
	$(call kit_cells_bad,$(LP_FLOW_DIR)/final.gds,build/drc_kit_cells/sarmon_lp_bad)

# Revision hand-off views, in a folder of their own
# The revision's pads are the release's, so its pad list must equal
# doc/pads.rst.
LP_HANDOFF_DIR := $(LP_DIR)/handoff

.PHONY: handoff-lp pads-lp check-views-lp check-views-bad-lp

handoff-lp: | $(LP_GDS_STAMP) $(LP_PARASITICS_STAMP)
	@rm -rf $(LP_HANDOFF_DIR)
	@mkdir -p $(LP_HANDOFF_DIR)
	@for corner in $(HANDOFF_CORNERS); do \
	    echo "sarmon_lp handoff: $$corner"; \
	    CORNER=$$corner HANDOFF_DIR=$(LP_HANDOFF_DIR) $(LP_LAYOUT) flow/handoff.tcl > $(LP_HANDOFF_DIR)/$$corner.log 2>&1 \
	        || { tail -20 $(LP_HANDOFF_DIR)/$$corner.log; exit 1; }; \
	    grep -E '^handoff:' $(LP_HANDOFF_DIR)/$$corner.log; \
	    cp $(LP_FLOW_DIR)/sarmon_chip_$$corner.spef $(LP_HANDOFF_DIR)/; \
	done
	$(call check_layout_log,$(LP_HANDOFF_DIR)/slow.log)
	cp $(LP_FLOW_DIR)/final.gds $(LP_HANDOFF_DIR)/sarmon_chip.gds
	cp $(LP_FLOW_DIR)/final.v $(LP_HANDOFF_DIR)/sarmon_chip.v
	mkdir -p $(LP_HANDOFF_DIR)/sdc
	cp $(SDC_FILES) $(LP_HANDOFF_DIR)/sdc/
	$(MAKE) --no-print-directory pads-lp
	cp $(LP_FLOW_DIR)/pads.rst $(LP_HANDOFF_DIR)/pads.rst
	@ls $(LP_HANDOFF_DIR)

$(LP_FLOW_DIR)/pads.rst: $(LP_FINAL_STAMP) scripts/pad_list.tcl
	PRODUCT_SETTINGS=sarmon_lp/settings.tcl PADS_DEF=$(LP_FLOW_DIR)/final.def PADS_RST=$@ \
	    $(CHECK) scripts/pad_list.tcl > $(LP_FLOW_DIR)/pads.log 2>&1 \
	    || { tail -20 $(LP_FLOW_DIR)/pads.log; exit 1; }
	@grep -E '^pad_list:' $(LP_FLOW_DIR)/pads.log

pads-lp: $(LP_FLOW_DIR)/pads.rst
	@if ! diff -u doc/pads.rst $(LP_FLOW_DIR)/pads.rst; then \
	    echo "pads-lp: the revision's pad list differs from doc/pads.rst"; exit 1; fi
	@echo "pads-lp: the revision's pad list matches doc/pads.rst"

check-views-lp:
	@failed=0; \
	for pair in $(VIEWS_CORNERS); do \
	    view=$${pair%%:*}; corner=$${pair#*:}; \
	    $(call check_views,$$view,$$corner,$(LP_HANDOFF_DIR),$(LP_SIGNOFF_OUT)) \
	        > $(LP_HANDOFF_DIR)/check_views_$$view.log 2>&1 || failed=1; \
	    grep -E '^check_views: (FAIL|PASS|not compared)' $(LP_HANDOFF_DIR)/check_views_$$view.log \
	        || { echo "check-views-lp: no verdict for $$view"; failed=1; }; \
	done; \
	test $$failed -eq 0

check-views-bad-lp:
	@if $(call check_views,fast,slow_1p08V_125C,$(LP_HANDOFF_DIR),$(LP_SIGNOFF_OUT)) \
	    > $(LP_HANDOFF_DIR)/check_views_bad.log 2>&1; then \
	    echo "check-views-bad-lp: the check passed the fast model at the slow corner"; exit 1; \
	fi
	@grep -E '^check_views: FAIL,' $(LP_HANDOFF_DIR)/check_views_bad.log
	@echo "check-views-bad-lp: the check failed the fast model at the slow corner, as it must"

# make signoff builds the revision's layout too
signoff: | $(LP_GDS_STAMP) $(LP_SYNTH_STAMP)
