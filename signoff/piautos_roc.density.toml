include = ["signoff/piautos_roc.limits.toml", "signoff/piautos_roc.common.toml"]
design = "designs/piautos_roc.json"
name = "piautos_roc-density"
patience = 2

# The kit's density rules on the filled top with its filled slices, run
# alone with --only drc (make signoff-density). The extra rules run from
# piautos_roc.extra_rules.toml.
[decks]
extra_rules = false
density = true

[files]
synth = "build/synth/piautos_roc/synth.v"
def = "build/flow/piautos_roc/12_fill.def"
gds = "build/flow/piautos_roc/piautos_roc_filled.gds"
