include = ["signoff/piautos_roc.limits.toml", "signoff/piautos_roc.common.toml"]
name = "piautos_roc-lock_filter"
design = "designs/piautos_roc_lock_filter.json"
patience = 2

# The top of release 1.2: release 1.1's routed top with the lock filter
# patched in on spare cells and metal alone (ECO note). Its RTL and testbench
# are release 1.1's with the patches of eco/lock_filter, in a copy that make
# builds under build/eco/lock_filter/src.

# DECKS
# As for release 1.1's top, the kit's extra rules run alone
# (make signoff-extra-rules-lock_filter).
[decks]
extra_rules = false

[files]
synth = "build/eco/lock_filter/synth/piautos_roc/synth.v"
def = "build/flow/piautos_roc_lock_filter/12_lock_filter.def"
gds = "build/flow/piautos_roc_lock_filter/piautos_roc.gds"

