include = ["signoff/sarmon.limits.toml", "signoff/sarmon_common.toml"]
design = "build/eco_scan/design.json"
patience = 3

# Delivered layout of release 2.1: the scan hold ECO on release 1.1's database
[files]
synth = "build/eco_scan/synth/sarmon_chip.v"
def = "build/eco_scan/final.def"
gds = "build/eco_scan/final.gds"

# Metal-only ECO
# Nine spare multiplexers hold the macros' request pins (A_MEN, and B_MEN of
# the two-port macro) low while scan_en is high, as the patched RTL gives
# (the capture ECO's patch and eco/macro_shift_hold.patch). No cell is
# added, moved or resized, and only the nets whose pins change are routed
# again.
[frozen]
start = "build/eco/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "logic", "base_layers"]
except = [
    "u_core.u_bins.u_macro", "u_core.u_coef_a.u_macro", "u_core.u_coef_b.u_macro", "u_core.u_delay.u_macro",
    "u_core.u_desc.u_macro", "u_core.u_headroom.u_macro", "u_core.u_pred.u_macro", "u_core.u_sums.u_macro",
]
reason = "The eight macros' request pins (A_MEN, and B_MEN of u_delay's two-port macro) now take the request through a hold gate that is low while scan_en is high, as the patched RTL gives. Their other inputs and every other cell keep their logic."

# Bounds of the change
# The hold gates need no new cell. 35 nets change pins (nine requests, nine
# new gated requests, nine scan_en branches and the spares' tie nets), and
# the router may move as many neighbours again.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 70

# The kit's extra rules are left out, as a release run of over 10,000 cells
# leaves them out, because on this die they take over an hour on one core.
[decks]
extra_rules = false
