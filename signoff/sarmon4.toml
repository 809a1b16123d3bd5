include = ["signoff/sarmon4.limits.toml", "signoff/sarmon_common.toml"]
design = "build/sarmon4/design.json"
patience = 3

# Four-lane derivative: rtl/ with sarmon4/four_lanes.patch, and its own layout
[files]
synth = "build/sarmon4/synth/sarmon_chip.v"
def = "build/sarmon4/flow/final.def"
gds = "build/sarmon4/flow/final.gds"

# The kit's extra rules are left out, as a release run of over 10,000 cells
# leaves them out, because on this die they take over an hour on one core.
[decks]
extra_rules = false
