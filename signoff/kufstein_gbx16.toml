include = "signoff/kufstein_gbx16.limits.toml"
design = "derivative/kufstein_gbx16/design.json"

# The rtl check's proof step takes about two minutes on this block, close to
# its time-out, and left about 700 compare points to random cycles when it was
# cut off (run q01). Twice the time-outs let it finish.
patience = 2

# the layout, its GDS and the netlist can be pointed at a saved copy with -D
[vars]
layout = "build/kufstein_gbx16/final.def"
gds = "build/kufstein_gbx16/final.gds"
synth = "build/kufstein_gbx16/synth/kufstein_gbx16.v"

[files]
synth = "$synth"
def = "$layout"
gds = "$gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/kufstein_gbx_1_4.sdc", "constraints/kufstein_gbx_scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kufstein_gbx_1_4.sdc", "constraints/kufstein_gbx_scan.sdc"]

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
from = ["core_rst_n"]
to = ["u_core_rst_sync.stages", "u_regs.u_core_rst_sync.stages"]
modes = ["func"]
reason = "clears only the first two stages of the core_clk synchronizer and of the register side's view of the core reset; two plain flops of the same clock take each one's output, and all other logic resets from the second of them"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_rst_sync.stages"]
modes = ["func"]
reason = "clears only the first two stages of the reg_clk synchronizer; two plain flops take its output, and the register side resets from the second of them"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "reg_rst_n"]
to = ["u_core_rst_sync.stages", "u_regs.u_core_rst_sync.stages", "u_reg_rst_sync.stages"]
modes = ["shift"]
reason = "the resets clear only the synchronizers' first two stages, which are not scan flops, and scan_mode holds every synchronizer's output inactive while shifting"

# the register side's view of the core reset, back into the core
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_core_rst_sync.output_stages"]
modes = ["func"]
reason = "the register side's view of the core reset, into the core's two-flop synchronizer; the core stays in reset until it has seen the view fall and rise"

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

# hold at FF with room for the 4 to 6 ps by which flat chip timing reads hold
# inside a block worse than the block alone
[[goal]]
figure = "hold_slack_ns"
min = 0.008

# the outline fixed at the second RTL freeze (runs/rtl_freeze_gbx16.rst),
# 209.682 x 131.220 um
[[goal]]
figure = "die_area_um2"
max = 27515
