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
sdc = ["constraints/kufstein_gbx.sdc", "constraints/kufstein_gbx_scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kufstein_gbx.sdc", "constraints/kufstein_gbx_scan.sdc"]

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

# hold at FF with room for the 4 to 6 ps by which flat chip timing reads hold
# inside a block worse than the block alone
[[goal]]
figure = "hold_slack_ns"
min = 0.008

# the outline fixed at the RTL freeze (runs/rtl_freeze_gbx16.rst), 205.362 x
# 128.520 um
[[goal]]
figure = "die_area_um2"
max = 26394
