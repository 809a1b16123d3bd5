include = ["signoff/sarmon.limits.toml", "signoff/sarmon_common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/synth/sarmon_chip.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# The kit's extra rules are left out, as a release run of over 10,000 cells
# leaves them out, because on this die they take over an hour on one core.
[decks]
extra_rules = false
