# Tool command lines

THREADS ?= 8

# Synthesis: gatesyn SCRIPT OUT_DIR SDC RTL_FILES
SYNTHESIZE = THREADS=$(THREADS) gatesyn tools/synth.tcl

# Layout stages: laypnr runs the OpenROAD Tcl scripts of flow/
LAYOUT = laypnr -threads $(THREADS) -no_splash -exit

# Pictures and the floorplan check read DEF in OpenROAD, which cannot read
# the .odb files that laypnr writes.
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -exit
CHECK = openroad -no_init -exit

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
