include = ["signoff/piautos_roc.limits.toml", "signoff/piautos_roc.common.toml"]
design = "designs/piautos_roc.json"
name = "piautos_roc-extra_rules"
patience = 8

# The top's DRC with the kit's extra rules, which the whole run leaves out.
# They take hours on the 5.6 mm2 top, so they run alone with --only drc.

[files]
synth = "build/synth/piautos_roc/synth.v"
def = "build/flow/piautos_roc/12_fill.def"
gds = "build/flow/piautos_roc/piautos_roc_filled.gds"
