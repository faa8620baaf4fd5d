include = "signoff/piautos_roc.toml"
name = "piautos_roc-frozen"

# RELEASE 2.0
# Release 2.1 is a new layout of the top, so its base layers and wires are
# new. What integration builds on stays as release 2.0 had it: ports, pin
# shapes, pin order and outline. The start is release 2.0's final top, which
# make release-2.0 builds from its own commit.
[frozen]
start = "build/releases/2.0/build/flow/piautos_roc/12_fill.def"
keep = ["ports", "pins", "pin_order", "outline"]
