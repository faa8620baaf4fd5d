include = ["signoff/link_slice.toml"]
name = "link_slice-density"

# The kit's density rules on the filled slice, run alone with --only drc
# (make signoff-density).
[decks]
density = true
