include = ["signoff/piautos_roc.limits.toml", "signoff/piautos_roc.common.toml"]
design = "designs/piautos_roc.json"
# The flat top is about 70,000 cells with four routed slices.
patience = 2

# DECKS
# The kit's extra rules are left out, as a release of over 10,000 cells
# leaves them out. On the 5.6 mm2 top they had not ended after 75 minutes in
# run R08, one of them on a single core. The slice, whose GDS the top holds
# unchanged, is checked with them. The top's DRC with them runs alone from
# piautos_roc.extra_rules.toml (make signoff-extra-rules). The kit's
# density rules, global over a chip, are judged on the filled GDS, which
# holds the slices' own fill, by piautos_roc.density.toml.
[decks]
extra_rules = false

# The layout is the fill stage's (run R36).
[files]
synth = "build/synth/piautos_roc/synth.v"
def = "build/flow/piautos_roc/12_fill.def"
gds = "build/flow/piautos_roc/piautos_roc_filled.gds"

# LOCK FILTER CASES
# The directed cases of Revision B run as a thirteenth run of the same
# testbench, since the design file holds the bench's maximum of 12.
[[extra_bench]]
top = "roc_tb"
files = ["model/roc_model_pkg.sv", "tb/roc_tb.sv"]
plusargs = ["+test=lock_glitch +seed=11"]

# LEAVING LINK CASES
# The directed cases of Revision C, in which links leave the pool as starts
# are granted, run as a fourteenth run of the same testbench, since the
# design file holds the bench's maximum of 12.
[[extra_bench]]
top = "roc_tb"
files = ["model/roc_model_pkg.sv", "tb/roc_tb.sv"]
plusargs = ["+test=leave_rank +seed=12"]

# RELEASE AND COUNTER READ CASES
# Rule 3's releases while regions take their starts, and counter reads in
# every APB cycle around a core reset.
[[extra_bench]]
top = "roc_tb"
files = ["model/roc_model_pkg.sv", "tb/roc_tb.sv"]
plusargs = ["+test=release_taken +seed=13"]

[[extra_bench]]
top = "roc_tb"
files = ["model/roc_model_pkg.sv", "tb/roc_tb.sv"]
plusargs = ["+test=counter_reset_read +seed=14"]
