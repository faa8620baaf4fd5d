[[macro]]
name = "link_slice"
model = [
  "rtl/roc_pkg.sv",
  "rtl/link_slice.sv",
  "rtl/link_select.sv",
  "rtl/link_queue.sv",
  "rtl/queue_ram.sv",
  "rtl/framer.sv",
  "rtl/crc16.sv",
  "rtl/encoder_8b10b.sv",
  "rtl/clock_gate.sv",
]
lef = "build/flow/link_slice/views/link_slice.lef"
gds = "build/flow/link_slice/link_slice_filled.gds"
lib = { slow = "build/flow/link_slice/views/link_slice_slow.lib", typical = "build/flow/piautos_roc/slice_views/link_slice_typ.lib", fast = "build/flow/link_slice/views/link_slice_fast.lib" }

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/piautos_roc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/piautos_roc.shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL ties the top's own scan outputs low; its flops are swapped to scan flops after the floorplan and stitched after the first placement, while the slices' chains are wired in the RTL"

# RESETS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released by a two-flop synchronizer in each domain that takes it: u_core_reset on core_clk, u_apb_reset on apb_clk and u_apb_core_reset on core_clk for the snapshot bank and the command handshake's core side"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "in test the reset pins bypass the synchronizers through one kit mux each and drive the flops directly, so that the tester controls the reset"

# SETTINGS HANDSHAKE
[[crossing]]
scheme = "synchroniser"
from = ["u_settings_sync.request_q"]
reason = "request toggle from apb_clk into a two-flop synchronizer on core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_settings_sync.held_mask_q", "u_settings_sync.held_length_q"]
reason = "held settings, loaded with the request toggle and still until the acknowledge returns; the core loads them from the synchronized toggle"

[[crossing]]
scheme = "synchroniser"
from = ["u_settings_sync.acknowledge_q", "u_settings_sync.settings_valid_q"]
reason = "acknowledge toggle and settings-valid level from core_clk into two-flop synchronizers on apb_clk"

# COMMAND HANDSHAKE
[[crossing]]
scheme = "synchroniser"
from = ["u_command_sync.request_q"]
reason = "request toggle from apb_clk into a two-flop synchronizer on core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_command_sync.held_command_q", "u_command_sync.held_tag_q"]
reason = "held command and tag, loaded with the request toggle and still until the acknowledge returns; the core applies them from the synchronized toggle"

[[crossing]]
scheme = "synchroniser"
from = ["u_command_sync.acknowledge_q"]
reason = "acknowledge toggle from core_clk into a two-flop synchronizer on apb_clk"

# SNAPSHOT READ
[[crossing]]
scheme = "other"
from = ["u_counters.*.snapshot_q"]
to = ["u_apb.prdata_q"]
reason = "the snapshot bank changes only in the core cycle after a snapshot command's acknowledge leaves the core, and on an APB reset, which holds the APB side in reset too; a core reset leaves it as it is. An APB read of it completes at least two APB cycles after that acknowledge, and reads while a command is in flight return zero with an error, so the bank is still whenever it is read; the constraints bound the path at half an APB period"


# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = [
  "apb_paddr[0]", "apb_paddr[1]",
  "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]",
  "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]",
]
reason = "apb_paddr is a byte address whose bits 1:0 the interface ignores, and no register holds more than 16 bits, so the upper half-word of the write data is never read"

# SUPPLY
# Neighbouring segments of the stitched sensor abut, and their TopMetal2
# straps join at the die's west and east edges, so the top is fed only
# there. Every strap that crosses the die is fed at both ends, 2 um inside
# the edge: pairs of 10 um straps every 150 um over the slice row and of
# 16 um straps every 60 um over the strip.
[power]
sources.VDD = [
  ["TopMetal2", 2.0, 52.22], ["TopMetal2", 4102.96, 52.22],
  ["TopMetal2", 2.0, 202.22], ["TopMetal2", 4102.96, 202.22],
  ["TopMetal2", 2.0, 352.22], ["TopMetal2", 4102.96, 352.22],
  ["TopMetal2", 2.0, 502.22], ["TopMetal2", 4102.96, 502.22],
  ["TopMetal2", 2.0, 652.22], ["TopMetal2", 4102.96, 652.22],
  ["TopMetal2", 2.0, 898.94], ["TopMetal2", 4102.96, 898.94],
  ["TopMetal2", 2.0, 958.94], ["TopMetal2", 4102.96, 958.94],
  ["TopMetal2", 2.0, 1018.94], ["TopMetal2", 4102.96, 1018.94],
  ["TopMetal2", 2.0, 1078.94], ["TopMetal2", 4102.96, 1078.94],
  ["TopMetal2", 2.0, 1138.94], ["TopMetal2", 4102.96, 1138.94],
  ["TopMetal2", 2.0, 1198.94], ["TopMetal2", 4102.96, 1198.94],
  ["TopMetal2", 2.0, 1258.94], ["TopMetal2", 4102.96, 1258.94],
]
sources.VSS = [
  ["TopMetal2", 2.0, 127.22], ["TopMetal2", 4102.96, 127.22],
  ["TopMetal2", 2.0, 277.22], ["TopMetal2", 4102.96, 277.22],
  ["TopMetal2", 2.0, 427.22], ["TopMetal2", 4102.96, 427.22],
  ["TopMetal2", 2.0, 577.22], ["TopMetal2", 4102.96, 577.22],
  ["TopMetal2", 2.0, 727.22], ["TopMetal2", 4102.96, 727.22],
  ["TopMetal2", 2.0, 928.94], ["TopMetal2", 4102.96, 928.94],
  ["TopMetal2", 2.0, 988.94], ["TopMetal2", 4102.96, 988.94],
  ["TopMetal2", 2.0, 1048.94], ["TopMetal2", 4102.96, 1048.94],
  ["TopMetal2", 2.0, 1108.94], ["TopMetal2", 4102.96, 1108.94],
  ["TopMetal2", 2.0, 1168.94], ["TopMetal2", 4102.96, 1168.94],
  ["TopMetal2", 2.0, 1228.94], ["TopMetal2", 4102.96, 1228.94],
  ["TopMetal2", 2.0, 1288.94], ["TopMetal2", 4102.96, 1288.94],
]

# KIT VIEWS
# The layout is built on the kit's own technology LEF, with its via rules
# (viaTop1Array, viaTop2Array) and TopMetal2 spacing table.
[platform]
lef = [
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
]
