include = "signoff/kufstein_gbx.limits.toml"
design = "eco/lane_lock_lost/design.json"

# The rtl check's proof step takes about two minutes on this block, close to
# its time-out, and left about 700 compare points to random cycles when it was
# cut off (run q01). Twice the time-outs let it finish.
patience = 2

# the layout, its GDS and the netlist can be pointed at a saved copy with -D
[vars]
layout = "build/kufstein_gbx_lane_lock_lost/final.def"
gds = "build/kufstein_gbx_lane_lock_lost/final.gds"
synth = "build/kufstein_gbx_lane_lock_lost/synth/kufstein_gbx.v"

[files]
synth = "$synth"
def = "$layout"
gds = "$gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/kufstein_gbx.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kufstein_gbx.sdc"]

# deskew buffer macro, simulated with the project's own model
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement, so the RTL and the synthesized netlist leave scan_in unread and scan_out tied low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a chain passes from the register tree to the core tree"

# register port
[[allow]]
what = "unread_input"
names = ["reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "write data bits that no register holds, which the register map ignores on writes"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through a two-flop reset synchronizer in each domain that it enters"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "scan_mode holds every reset synchronizer's output inactive, so neither reset reaches a scan flop while shifting"

# handshakes between reg_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.settings_req", "u_regs.status_req"]
modes = ["func"]
reason = "request levels of the settings and status handshakes, into the core's two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.settings_ack", "u_regs.status_ack", "u_regs.settings_ask"]
modes = ["func"]
reason = "acknowledge and settings-request levels of the core, into the register side's two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.shadow_*", "u_regs.status_addr"]
modes = ["func"]
reason = "settings bus and status address, held while their request is high and taken by the core on the rising synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.status_data"]
modes = ["func"]
reason = "status read data, held while the acknowledge is high and taken on the rising synchronized acknowledge"

# the ECO starts from the routed 1.0 database and moves nothing of it
[frozen]
start = "build/kufstein_gbx/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_regs.lane_locked_last*", "u_regs.lane_lock_lost*",
  "_082950_", "_082953_", "_082956_", "_082967_", "_082971_", "_082975_", "_082979_", "_082981_",
  "_082985_", "_082989_", "_082993_", "_082995_", "_096811_", "_096812_", "_096813_", "_098013_",
  "_098016_", "_098017_", "_098018_", "_098020_", "_098021_", "_098022_", "_098023_", "_098024_",
  "_098025_", "_098027_", "_098029_", "_098030_", "_098031_", "_098032_", "_098034_", "_098035_",
  "_098036_", "_098037_", "_098040_", "_098041_", "_098044_", "_098045_", "_098048_", "_098049_",
  "_098051_", "_098053_", "_098055_", "_098057_", "_098058_", "_098059_", "_098060_", "_107903_",
  "_107904_", "_107905_", "_107906_", "_107907_", "_107908_", "_107909_", "_107910_", "_107911_",
  "_112534_", "_112535_", "_112536_", "_112537_", "rebuffer4085",
]
reason = "The ECO adds the 24 registers u_regs.lane_locked_last and u_regs.lane_lock_lost, whose clock pins join leaf nets of the core clock tree, and removes the 61 gates of the old status read mux that drive nothing once status_data[11:0] take their new logic."
