include = "signoff/kufstein_gbx.limits.toml"
design = "eco/release_1_3/design.json"

# The rtl check's proof step takes about two minutes on this block, close to
# its time-out, and left about 700 compare points to random cycles when it was
# cut off (run q01). Twice the time-outs let it finish.
patience = 2

# the layout, its GDS and the netlist can be pointed at a saved copy with -D
[vars]
layout = "build/kufstein_gbx_1_3/final.def"
gds = "build/kufstein_gbx_1_3/final.gds"
synth = "build/kufstein_gbx_1_3/synth/kufstein_gbx.v"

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

# release 1.2's budgets, and a hold margin at FF that leaves the 4 to 6 ps by
# which flat chip timing read hold inside a block worse than the block alone,
# plus 2 ps
[[goal]]
figure = "cell_area_um2"
max = 12070

[[goal]]
figure = "power_mw"
max = 110.9

[[goal]]
figure = "hold_slack_ns"
min = 0.008

# a functional ECO and a hold ECO on the routed release 1.2 database
# The removed cells are those that make layout-1.3 lists in
# build/kufstein_gbx_1_3/removed_cells.txt.
[frozen]
start = "build/kufstein_gbx_1_2/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_unstripe.complete_row*",
  "_107660_", "_107661_", "_107662_", "_107663_", "_107664_", "_107665_", "_107734_", "_109439_",
  "_109443_", "_109446_", "_109448_", "_108932_", "_108937_", "_108939_", "_108941_", "_107888_",
  "_107891_", "_107893_", "_107896_", "_107903_", "_107906_", "_107908_", "_107911_", "_107808_",
  "_107810_", "_107812_", "_107815_", "_107873_", "_107875_", "_107877_", "_107880_", "_107862_",
  "_109391_", "_107864_", "_107865_", "_110257_", "_110259_", "_110585_", "_110587_", "_101977_",
  "_101978_", "_094177_", "_101979_", "_094184_", "_107651_", "_101982_", "_093919_", "_093920_",
  "_093921_", "_093922_", "_093923_", "_093924_", "_108927_", "_110282_", "_110254_", "_110283_",
  "_110284_", "_108928_", "_108929_", "_102148_", "_102149_", "_102151_", "_102153_", "_102155_",
  "_102156_", "_102157_", "_102158_", "_110252_", "_110253_", "_108922_", "_108923_", "_108924_",
  "_108925_", "_108926_", "_109416_", "_109421_", "_109423_", "_109418_", "_107923_", "_107925_",
  "_107927_", "_107929_", "_110248_", "_110260_", "_109433_", "_109420_", "_107934_", "_107948_",
  "_109427_", "_109424_", "_109430_", "_107936_", "_107938_", "_107940_", "_107942_", "_109425_",
  "_109392_", "_107946_", "_109393_", "_107956_", "_109431_", "_109429_", "_109394_", "_109395_",
  "_107949_", "_107951_", "_107952_", "_109396_", "_107953_", "_109397_", "_107958_", "_107830_",
  "_107921_", "_107838_", "_107960_", "_107962_", "_107964_", "_107856_", "_080887_", "_080889_",
  "_080891_", "_080893_", "_080895_", "_080897_", "_080899_", "_080901_", "_068140_", "_068145_",
  "_068147_", "_068149_", "_068153_", "_068157_", "_068162_", "_068166_", "_093425_", "_093426_",
  "_093427_", "_093428_", "_093429_", "_093430_", "_093431_", "_093432_", "_080432_", "_080657_",
  "_107659_", "_107658_", "_081543_", "_081544_", "_081545_", "_081132_", "_107657_", "_100823_",
  "_109438_", "_080579_", "_109437_", "_109442_", "_109445_", "_109447_", "_108931_", "_065853_",
  "_108930_", "_108936_", "_108938_", "_108940_", "rebuffer10803", "_107887_", "_107890_", "_107892_",
  "_107894_", "_107895_", "rebuffer5326", "_107902_", "_107901_", "_107905_", "_107907_", "_107910_",
  "_107909_", "_107807_", "_107806_", "_080566_", "_107809_", "_107811_", "_107813_", "_107814_",
  "rebuffer5322", "_107872_", "_107871_", "_080560_", "_107874_", "_107876_", "_107879_", "_107878_",
  "_107861_", "_107931_", "_107863_", "_107860_", "_107859_", "_107780_", "_110255_", "_110256_",
  "_110258_", "_110584_", "_110586_", "_095006_", "_080875_", "rebuffer4305", "_108921_", "rebuffer5069",
  "_102147_", "_093433_", "_102146_", "_093420_", "_102150_", "_102152_", "_102154_", "_093421_",
  "_093422_", "_093423_", "_089765_", "_089767_", "_089770_", "_089772_", "_089773_", "_093815_",
  "_107786_", "rebuffer8775", "_109415_", "_109422_", "_109417_", "rebuffer10870", "_107924_", "_107926_",
  "_107928_", "_107817_", "_108918_", "_108919_", "_107916_", "_109419_", "_107933_", "_094018_",
  "_107787_", "_107947_", "_109426_", "_102735_", "_094477_", "_107788_", "_107917_", "_107935_",
  "_094010_", "_107937_", "_107939_", "_107941_", "_107943_", "_107944_", "_094020_", "_107945_",
  "_107918_", "_107800_", "_107955_", "_107770_", "_107920_", "_109428_", "_107965_", "_107857_",
  "_107919_", "_107798_", "_107799_", "_107950_", "_107769_", "_107915_", "_107789_", "_107784_",
  "_107954_", "_107957_", "_107829_", "_107826_", "_107782_", "_107832_", "_107831_", "_107835_",
  "_107836_", "_107837_", "_107841_", "_107959_", "_107961_", "_107963_", "_107853_", "_107855_",
  "_080886_", "_080885_", "_080888_", "_080890_", "_080892_", "_080894_", "_080896_", "_080898_",
  "_080900_", "_068134_", "_068139_", "_068133_", "_068144_", "_068146_", "_068148_", "_068152_",
  "_068156_", "_068161_", "_068165_", "_067663_", "_093424_", "_093417_", "_093416_", "_068151_",
  "_068160_", "_068164_", "_081131_", "_100749_", "_102927_", "_100741_", "_090543_", "_099957_",
  "_109436_", "_109440_", "_080581_", "_080578_", "_080583_", "_109435_", "_109444_", "_080584_",
  "_080981_", "_109441_", "_107913_", "_108935_", "_108934_", "_080590_", "_108933_", "_066017_",
  "_107886_", "_107885_", "_107889_", "_107883_", "_107884_", "_080576_", "rebuffer8798", "_107904_",
  "_080586_", "_107900_", "_068028_", "_067725_", "_107899_", "_080588_", "_107897_", "_107805_",
  "_080569_", "_107804_", "_107803_", "_080573_", "_068032_", "_068619_", "_107802_", "_080571_",
  "_107868_", "_107870_", "_107867_", "_080562_", "_080564_", "_107869_", "_080658_", "_107930_",
  "_080557_", "_107779_", "_107858_", "_080559_", "rebuffer6523", "_093560_", "_107778_", "_107777_",
  "_080980_", "_110250_", "_110249_", "_110583_", "_068037_", "_067720_", "_110251_", "rebuffer3221",
  "_095005_", "remap9879", "_107818_", "_080427_", "_080428_", "rebuffer7363", "_089769_", "_089771_",
  "_109414_", "_107922_", "_107816_", "_094011_", "_107932_", "rebuffer8767", "_094017_", "rebuffer8746",
  "_094480_", "_107756_", "_107736_", "_107765_", "_094026_", "rebuffer8761", "_107760_", "remap9493",
  "_094027_", "_107823_", "_107819_", "_107820_", "_107757_", "_107824_", "rebuffer8745", "_107840_",
  "_107842_", "_107795_", "_107845_", "_107846_", "_107850_", "_107847_", "_107852_", "_107854_",
  "rebuffer7100", "_068114_", "_068115_", "_080884_", "_068119_", "_068122_", "_068126_", "_068129_",
  "_068127_", "_068130_", "_068131_", "_068138_", "_068132_", "_068142_", "_068143_", "_068069_",
  "_068163_", "_068137_", "_081130_", "_094449_", "_090550_", "_090549_", "_090938_", "_094315_",
  "_090544_", "_089986_", "_089985_", "_090542_", "_076513_", "_076511_", "_099956_", "_076518_",
  "_076387_", "_109434_", "_080580_", "_080582_", "_068023_", "rebuffer8778", "_107882_", "_080574_",
  "_107881_", "_107797_", "rebuffer8788", "_080568_", "rebuffer556", "rebuffer8789", "remap9465", "rebuffer3204",
  "_080561_", "_080563_", "_080556_", "rebuffer6524", "_068034_", "rebuffer3213", "_080558_", "_107776_",
  "_110247_", "rebuffer6545", "rebuffer8747", "_107762_", "_080426_", "_093419_", "_089768_", "rebuffer5060",
  "rebuffer8762", "_107827_", "_094016_", "_094012_", "_094015_", "_094014_", "rebuffer9947", "_094019_",
  "_107764_", "_094022_", "_094023_", "_094024_", "_094025_", "_107759_", "_107822_", "_102424_",
  "_107794_", "_107844_", "_107834_", "_107849_", "_107839_", "_107851_", "_107843_", "_080883_",
  "_068116_", "_068102_", "_068128_", "_068103_", "_068068_", "_081129_", "_081381_", "_081383_",
  "_094448_", "_076534_", "_066333_", "_076533_", "_076391_", "_090546_", "_090548_", "_076529_",
  "_090689_", "_090545_", "_081376_", "_081374_", "_081378_", "_081377_", "_076522_", "_076520_",
  "_076524_", "_076523_", "_066157_", "_066323_", "_066158_", "_076142_", "_066319_", "_066317_",
  "_066321_", "_066320_", "_076512_", "rebuffer5131", "_076517_", "_109432_", "_107825_", "_107912_",
  "_067722_", "_107790_", "_107772_", "remap9865", "_080567_", "rebuffer6466", "_107801_", "_107763_",
  "_080555_", "rebuffer3214", "_107731_", "_080911_", "_107771_", "remap9860", "_109327_", "remap9429",
  "_080423_", "_080425_", "_093418_", "_089766_", "_107766_", "_094013_", "rebuffer9946", "_094009_",
  "_094021_", "_080365_", "_080353_", "rebuffer7741", "_107758_", "_107821_", "_102423_", "rebuffer8751",
  "_094124_", "_107833_", "_107848_", "_107793_", "_080356_", "remap9440", "_067661_", "_068125_",
  "_068067_", "_081380_", "_081382_", "rebuffer2872", "_066332_", "_076532_", "_076390_", "_076526_",
  "_076393_", "_076392_", "_090547_", "_076531_", "_076528_", "_066327_", "_066326_", "_066325_",
  "_076298_", "_066330_", "_076765_", "_076525_", "_066331_", "_081373_", "rebuffer5100", "_076521_",
  "rebuffer2877", "_066322_", "rebuffer5200", "_066318_", "_066316_", "_109398_", "_107646_", "_107774_",
  "_094123_", "rebuffer4292", "remap9864", "remap9439", "rebuffer9945", "remap9859", "_080422_", "_080431_",
  "_089764_", "rebuffer10913", "rebuffer5313", "rebuffer8736", "_093814_", "_093955_", "rebuffer4291", "rebuffer4288",
  "_068101_", "_068066_", "_076530_", "_076527_", "_066324_", "_066329_", "_107645_", "_107752_",
  "remap9863", "_080421_", "_080420_", "_068065_", "_107755_", "_080368_", "_093813_", "_080360_",
  "_080370_", "_080363_", "_107729_", "_067660_", "_068100_", "_068015_", "_068017_", "_107642_",
  "_080418_", "_080419_", "_107754_", "_067785_", "_080367_", "_080366_", "_080371_", "_067783_",
  "_080359_", "_080369_", "_080361_", "_080362_", "rebuffer4280", "_107649_", "_107753_", "_107751_",
  "_067784_", "rebuffer7237", "_080303_", "rebuffer3524", "_067778_", "_080358_", "_107728_", "remap9394",
  "_101953_", "_107624_", "rebuffer9731", "_090918_", "rebuffer8989", "_107643_", "_100653_", "_102171_",
  "_100562_", "_094887_", "_100560_", "_080373_", "_093107_", "remap9393", "_080918_", "_101952_",
  "_080921_", "_107623_", "_102484_", "remap9832", "remap9384", "_090894_", "_103406_", "_107641_",
  "_101985_", "_100561_", "_100626_", "_090494_", "_090495_", "_079527_", "_076635_", "_090492_",
  "_080372_", "_102236_", "rebuffer7002", "_101916_", "_101907_", "_093413_", "_094097_", "remap9830",
  "remap9831", "_090490_", "remap9383", "_090895_", "_090472_", "_076402_", "_103247_", "_102170_",
  "remap9402", "_101951_", "_093812_", "_101917_", "_080914_", "_089641_", "_090493_", "_089642_",
  "_076637_", "_076460_", "_076463_", "_076462_", "_076465_", "_079517_", "_076634_", "_065957_",
  "_066203_", "_065958_", "_065953_", "_076448_", "_093811_", "_093122_", "_080696_", "remap9352",
  "_080355_", "remap9336", "_080916_", "_068042_", "_101035_", "_090901_", "_090487_", "_090485_",
  "_090489_", "_090473_", "_076375_", "_076401_", "_076399_", "remap9382", "_090850_", "_090480_",
  "_080350_", "remap9401", "_076423_", "_101950_", "_080349_", "_093096_", "_080352_", "_093810_",
  "_094119_", "_101915_", "_076455_", "_076456_", "_076458_", "_076636_", "remap9353", "_066204_",
  "_076459_", "rebuffer5039", "rebuffer5148", "rebuffer2883", "_076464_", "remap9342", "_076447_", "_068022_",
  "_068031_", "_090482_", "_090922_", "_090539_", "_090486_", "_090484_", "_090488_", "_076406_",
  "_076378_", "_076405_", "_076398_", "remap9381", "_090475_", "remap9338", "_090477_", "_076422_",
  "_076418_", "_076420_", "_080347_", "_080348_", "_080345_", "rebuffer6769", "rebuffer7005", "_076454_",
  "_076453_", "rebuffer5306", "rebuffer5171", "_090481_", "_090921_", "_090538_", "_076440_", "_076755_",
  "_076438_", "_090483_", "_076436_", "_076382_", "rebuffer5283", "_090474_", "_076412_", "_076409_",
  "_090476_", "_076416_", "_076414_", "_076421_", "_076417_", "_076419_", "_068030_", "_076754_",
  "_066247_", "_076428_", "_076666_", "_076753_", "_066479_", "_081136_", "_066480_", "_076381_",
  "_076435_", "_076408_", "rebuffer10827", "_066478_", "_076429_", "_066477_", "rebuffer5208",
]
reason = "Release 1.3 fixes the deskew read pointer's written test by a functional ECO on the routed release 1.2 database and then mends hold with new delay cells. The ECO adds the register u_unstripe.complete_row[6], whose clock pin joins a leaf net of the core clock tree, and removes the 863 gates of the old read pointer logic that drive nothing once the patched register inputs take their new logic. Every other cell of release 1.2 keeps its place, and its ports, pins, pin order and outline are release 1.2's."
