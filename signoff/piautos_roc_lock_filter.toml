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

# The equivalence check's netlist is release 1.1's synthesized netlist with
# the resynthesized RTL's cones of the 16 new registers copied in. Against
# the whole resynthesis, which restructures the logic round the liveness
# term, the check left 751 registers undecided (run R28). The rtl check
# compares the layout with the patched RTL itself.
[files]
synth = "build/eco/lock_filter/netlist/piautos_roc.v"
def = "build/flow/piautos_roc_lock_filter/12_lock_filter.def"
gds = "build/flow/piautos_roc_lock_filter/piautos_roc.gds"


# FROZEN
# Release 1.1's routed top is the start. Every base layer, pin, the pin
# order, the outline and the ports stay as they are, and so do the grid's
# layers. The patch reroutes its own nets and the few neighbours in the way
# of the spares it uses on Metal1 to Metal5 and Via1 to Via4 (ECO note).
[frozen]
start = "build/flow/piautos_roc/11_eco.def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# LOCK FILTER CASES
# The directed cases of Revision B run as a thirteenth run of the same
# testbench, since the design file holds the bench's maximum of 12.
[[extra_bench]]
top = "roc_tb"
files = ["build/eco/lock_filter/src/model/roc_model_pkg.sv", "build/eco/lock_filter/src/tb/roc_tb.sv"]
plusargs = ["+test=lock_glitch +seed=11"]
