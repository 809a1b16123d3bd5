include = ["signoff/sarmon.limits.toml", "signoff/sarmon_common.toml"]
design = "build/eco/design.json"
patience = 3

# Release 1.1's layout: the capture ECO on the release 1.0 database, and the
# scan hold ECO's starting database
[files]
synth = "build/eco/synth/sarmon_chip.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

# Metal-only ECO
# One spare multiplexer is wired as the test-mode hold gate of the macros'
# self-test enables (eco/mbist_test_hold.patch). No cell is added, moved or
# resized, and only the nets whose pins change are routed again.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "logic", "base_layers"]
except = [
    "u_core.u_bins.u_macro", "u_core.u_coef_a.u_macro", "u_core.u_coef_b.u_macro", "u_core.u_delay.u_macro",
    "u_core.u_desc.u_macro", "u_core.u_headroom.u_macro", "u_core.u_pred.u_macro", "u_core.u_sums.u_macro",
]
reason = "The eight macros' BIST_EN pins now take the self-test enable through the hold gate, which is low in test mode, as the patched RTL gives. Their other inputs and every other cell keep their logic."

# Bounds of the change
# The hold gate needs no new cell. Four nets change pins (the enable, the
# new gated enable, one test_mode branch and the spare's tie net), and the
# router may move as many neighbours again.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 8

# The kit's extra rules are left out, as a release run of over 10,000 cells
# leaves them out, because on this die they take over an hour on one core.
[decks]
extra_rules = false
