include = ["signoff/piautos_roc.limits.toml", "signoff/piautos_roc.common.toml"]
design = "designs/piautos_roc_lock_filter.json"
name = "piautos_roc-lock_filter_extra_rules"
patience = 8

# The changed top's DRC with the kit's extra rules, which the whole run
# leaves out. They take hours on the 5.6 mm2 top, so they run alone with
# --only drc.

[files]
synth = "build/eco/lock_filter/netlist/piautos_roc.v"
def = "build/flow/piautos_roc_lock_filter/12_lock_filter.def"
gds = "build/flow/piautos_roc_lock_filter/piautos_roc.gds"
