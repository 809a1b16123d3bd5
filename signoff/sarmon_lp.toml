include = ["signoff/sarmon_lp.limits.toml", "signoff/sarmon_common.toml"]
design = "build/sarmon_lp/design.json"
patience = 3

# Low-power revision: the delivered two-lane RTL with the revision's power
# patches, synthesized with clock gates, on the release's floorplan
# -D layout=build/sarmon_lp/flow/7_cts judges the placed trial layout with
# its clock tree, as the power budget's check does.
[vars]
layout = "build/sarmon_lp/flow/final"

[files]
synth = "build/sarmon_lp/synth/sarmon_chip.v"
def = "$layout.def"
gds = "$layout.gds"

# The kit's extra rules are left out, as a release run of over 10,000 cells
# leaves them out, because on this die they take over an hour on one core.
[decks]
extra_rules = false
