include = "signoff/link_slice.limits.toml"
design = "designs/link_slice.json"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# FILL
# The layout is the fill stage's: its DEF carries the metal fill, and its
# GDS the metal and Activ fill that the top merges. The kit's density rules
# are judged by link_slice.density.toml, since they are global over a chip
# and the slice alone misses two of them (run R37), which would leave the
# top's reading of the slice open.
[files]
synth = "build/synth/link_slice/synth.v"
def = "build/flow/link_slice/12_fill.def"
gds = "build/flow/link_slice/link_slice_filled.gds"

[[mode]]
name = "func"
sdc = ["constraints/link_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/link_slice.shift.sdc"]

# PORT BUDGETS
# The split of each period between slice and top is derived in the
# constraints note under Slice budgets.
[[timing.port]]
name = ["bcast_*", "alloc_*"]
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["queue_words", "link_locked", "link_event_*"]
modes = ["func"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["core_rst_n"]
modes = ["func"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = ["link_lock"]
modes = ["func"]
input_ns = [0.0, 3.2]

[[timing.port]]
name = ["link_symbol"]
modes = ["func"]
output_ns = [0.0, 2.8]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL declares the scan ports with the outputs tied low; the flops are swapped after the floorplan and stitched after the first placement"

# RESET
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["func"]
reason = "core_rst_n is released by the two-flop synchronizer of the top on core_clk, so the slice holds no synchronizer of its own; its assertion and release are timed here as recovery and removal against a 3.5 ns input delay"

# SUPPLY
# The slice is fed only where the top's TopMetal2 straps cross its TopMetal1
# stripes, not over the whole length of the stripes. The straps over the
# slice row are 10 um wide at a 150 um pitch, VDD centred at y = 15 um and
# VSS at y = 90 um of the slice and every 150 um above. The stripes stand
# at x = 19.8 um (VDD) and 49.8 um (VSS) and every 60 um to the east.
[power]
sources.VDD = [
  ["TopMetal1", 19.8, 15.0], ["TopMetal1", 79.8, 15.0], ["TopMetal1", 139.8, 15.0], ["TopMetal1", 199.8, 15.0],
  ["TopMetal1", 259.8, 15.0], ["TopMetal1", 319.8, 15.0], ["TopMetal1", 379.8, 15.0], ["TopMetal1", 439.8, 15.0],
  ["TopMetal1", 499.8, 15.0], ["TopMetal1", 559.8, 15.0], ["TopMetal1", 619.8, 15.0], ["TopMetal1", 679.8, 15.0],
  ["TopMetal1", 739.8, 15.0], ["TopMetal1", 799.8, 15.0], ["TopMetal1", 859.8, 15.0], ["TopMetal1", 919.8, 15.0],
  ["TopMetal1", 19.8, 165.0], ["TopMetal1", 79.8, 165.0], ["TopMetal1", 139.8, 165.0], ["TopMetal1", 199.8, 165.0],
  ["TopMetal1", 259.8, 165.0], ["TopMetal1", 319.8, 165.0], ["TopMetal1", 379.8, 165.0], ["TopMetal1", 439.8, 165.0],
  ["TopMetal1", 499.8, 165.0], ["TopMetal1", 559.8, 165.0], ["TopMetal1", 619.8, 165.0], ["TopMetal1", 679.8, 165.0],
  ["TopMetal1", 739.8, 165.0], ["TopMetal1", 799.8, 165.0], ["TopMetal1", 859.8, 165.0], ["TopMetal1", 919.8, 165.0],
  ["TopMetal1", 19.8, 315.0], ["TopMetal1", 79.8, 315.0], ["TopMetal1", 139.8, 315.0], ["TopMetal1", 199.8, 315.0],
  ["TopMetal1", 259.8, 315.0], ["TopMetal1", 319.8, 315.0], ["TopMetal1", 379.8, 315.0], ["TopMetal1", 439.8, 315.0],
  ["TopMetal1", 499.8, 315.0], ["TopMetal1", 559.8, 315.0], ["TopMetal1", 619.8, 315.0], ["TopMetal1", 679.8, 315.0],
  ["TopMetal1", 739.8, 315.0], ["TopMetal1", 799.8, 315.0], ["TopMetal1", 859.8, 315.0], ["TopMetal1", 919.8, 315.0],
  ["TopMetal1", 19.8, 465.0], ["TopMetal1", 79.8, 465.0], ["TopMetal1", 139.8, 465.0], ["TopMetal1", 199.8, 465.0],
  ["TopMetal1", 259.8, 465.0], ["TopMetal1", 319.8, 465.0], ["TopMetal1", 379.8, 465.0], ["TopMetal1", 439.8, 465.0],
  ["TopMetal1", 499.8, 465.0], ["TopMetal1", 559.8, 465.0], ["TopMetal1", 619.8, 465.0], ["TopMetal1", 679.8, 465.0],
  ["TopMetal1", 739.8, 465.0], ["TopMetal1", 799.8, 465.0], ["TopMetal1", 859.8, 465.0], ["TopMetal1", 919.8, 465.0],
  ["TopMetal1", 19.8, 615.0], ["TopMetal1", 79.8, 615.0], ["TopMetal1", 139.8, 615.0], ["TopMetal1", 199.8, 615.0],
  ["TopMetal1", 259.8, 615.0], ["TopMetal1", 319.8, 615.0], ["TopMetal1", 379.8, 615.0], ["TopMetal1", 439.8, 615.0],
  ["TopMetal1", 499.8, 615.0], ["TopMetal1", 559.8, 615.0], ["TopMetal1", 619.8, 615.0], ["TopMetal1", 679.8, 615.0],
  ["TopMetal1", 739.8, 615.0], ["TopMetal1", 799.8, 615.0], ["TopMetal1", 859.8, 615.0], ["TopMetal1", 919.8, 615.0],
]
sources.VSS = [
  ["TopMetal1", 49.8, 90.0], ["TopMetal1", 109.8, 90.0], ["TopMetal1", 169.8, 90.0], ["TopMetal1", 229.8, 90.0],
  ["TopMetal1", 289.8, 90.0], ["TopMetal1", 349.8, 90.0], ["TopMetal1", 409.8, 90.0], ["TopMetal1", 469.8, 90.0],
  ["TopMetal1", 529.8, 90.0], ["TopMetal1", 589.8, 90.0], ["TopMetal1", 649.8, 90.0], ["TopMetal1", 709.8, 90.0],
  ["TopMetal1", 769.8, 90.0], ["TopMetal1", 829.8, 90.0], ["TopMetal1", 889.8, 90.0], ["TopMetal1", 949.8, 90.0],
  ["TopMetal1", 49.8, 240.0], ["TopMetal1", 109.8, 240.0], ["TopMetal1", 169.8, 240.0], ["TopMetal1", 229.8, 240.0],
  ["TopMetal1", 289.8, 240.0], ["TopMetal1", 349.8, 240.0], ["TopMetal1", 409.8, 240.0], ["TopMetal1", 469.8, 240.0],
  ["TopMetal1", 529.8, 240.0], ["TopMetal1", 589.8, 240.0], ["TopMetal1", 649.8, 240.0], ["TopMetal1", 709.8, 240.0],
  ["TopMetal1", 769.8, 240.0], ["TopMetal1", 829.8, 240.0], ["TopMetal1", 889.8, 240.0], ["TopMetal1", 949.8, 240.0],
  ["TopMetal1", 49.8, 390.0], ["TopMetal1", 109.8, 390.0], ["TopMetal1", 169.8, 390.0], ["TopMetal1", 229.8, 390.0],
  ["TopMetal1", 289.8, 390.0], ["TopMetal1", 349.8, 390.0], ["TopMetal1", 409.8, 390.0], ["TopMetal1", 469.8, 390.0],
  ["TopMetal1", 529.8, 390.0], ["TopMetal1", 589.8, 390.0], ["TopMetal1", 649.8, 390.0], ["TopMetal1", 709.8, 390.0],
  ["TopMetal1", 769.8, 390.0], ["TopMetal1", 829.8, 390.0], ["TopMetal1", 889.8, 390.0], ["TopMetal1", 949.8, 390.0],
  ["TopMetal1", 49.8, 540.0], ["TopMetal1", 109.8, 540.0], ["TopMetal1", 169.8, 540.0], ["TopMetal1", 229.8, 540.0],
  ["TopMetal1", 289.8, 540.0], ["TopMetal1", 349.8, 540.0], ["TopMetal1", 409.8, 540.0], ["TopMetal1", 469.8, 540.0],
  ["TopMetal1", 529.8, 540.0], ["TopMetal1", 589.8, 540.0], ["TopMetal1", 649.8, 540.0], ["TopMetal1", 709.8, 540.0],
  ["TopMetal1", 769.8, 540.0], ["TopMetal1", 829.8, 540.0], ["TopMetal1", 889.8, 540.0], ["TopMetal1", 949.8, 540.0],
  ["TopMetal1", 49.8, 690.0], ["TopMetal1", 109.8, 690.0], ["TopMetal1", 169.8, 690.0], ["TopMetal1", 229.8, 690.0],
  ["TopMetal1", 289.8, 690.0], ["TopMetal1", 349.8, 690.0], ["TopMetal1", 409.8, 690.0], ["TopMetal1", 469.8, 690.0],
  ["TopMetal1", 529.8, 690.0], ["TopMetal1", 589.8, 690.0], ["TopMetal1", 649.8, 690.0], ["TopMetal1", 709.8, 690.0],
  ["TopMetal1", 769.8, 690.0], ["TopMetal1", 829.8, 690.0], ["TopMetal1", 889.8, 690.0], ["TopMetal1", 949.8, 690.0],
]

# KIT VIEWS
# The layout is built on the kit's own technology LEF, whose via rules
# (viaTop1Array, viaTop2Array) and TopMetal2 spacing table differ from those
# of the stock platform's copy.
[platform]
lef = [
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
]
