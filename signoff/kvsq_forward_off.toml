include = "signoff/kvsq_forward_off.limits.toml"
design = "build/eco/forward_off/src/design.json"

[vars]
layout = "build/eco/forward_off/pnr"

[files]
synth = "build/eco/forward_off/synth/kvsq.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[platform]
lef = ["build/platform/lef/asap7_tech_1x_201209.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/eco/forward_off/src/model/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/kvsq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kvsq_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the first global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_rst_n"]
modes = ["func"]
reason = "each raw reset goes only to two-flop synchronizers, one in each domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.u_cdc.request_toggle", "u_apb.u_cdc.acknowledge_toggle"]
reason = "toggles of the request and acknowledge handshake between apb_clk and clk"

[[crossing]]
scheme = "qualified"
from = ["u_apb.u_cdc.request_held", "u_apb.u_cdc.response_held"]
reason = "held request and response words, loaded only while the handshake is idle and read after its toggle is synchronized"

[[allow]]
what = "unread_input"
names = ["apb_enable", "apb_addr[0]", "apb_addr[1]", "apb_wdata[8]", "apb_wdata[9]", "apb_wdata[10]", "apb_wdata[11]", "apb_wdata[12]", "apb_wdata[13]", "apb_wdata[14]", "apb_wdata[15]", "apb_wdata[16]", "apb_wdata[17]", "apb_wdata[18]", "apb_wdata[19]", "apb_wdata[20]", "apb_wdata[21]", "apb_wdata[22]", "apb_wdata[23]", "apb_wdata[24]", "apb_wdata[25]", "apb_wdata[26]", "apb_wdata[27]", "apb_wdata[28]", "apb_wdata[29]", "apb_wdata[30]", "apb_wdata[31]"]
reason = "the slave starts every transfer from apb_sel, ignores the byte offset, and no writable field lies above bit 7"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.control_fwd_off"]
reason = "FWD_OFF of CONTROL, a level written in the register domain and taken by a two-flop synchronizer in the core domain"

[frozen]
start = "build/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The three new registers are new sinks of the clock tree, and the other
# names are the cells of the old cones that the patch stage swept, as its
# report eco_removed.txt lists them.
except = [
    "u_apb.control_fwd_off$_SDFFE_PP0P_",
    "u_apb.u_forward_off_sync.stage_first$_DFF_P_",
    "u_apb.u_forward_off_sync.stage_last$_DFF_P_",
    "_40728_",
    "_40737_",
    "_40746_",
    "_40751_",
    "_40766_",
    "_40786_",
    "_40787_",
    "_40788_",
    "_40847_",
    "_40848_",
    "_40849_",
    "_40850_",
    "_40851_",
    "_40855_",
    "_40860_",
    "_40866_",
    "_40868_",
    "_40872_",
    "_40873_",
    "_40877_",
    "_40880_",
    "_40886_",
    "_40891_",
    "_40893_",
    "_40894_",
    "_40895_",
    "_40896_",
    "_40907_",
    "_40908_",
    "_40942_",
    "_40946_",
    "_40955_",
    "_40956_",
    "_40957_",
    "_40964_",
    "_41100_",
    "_41103_",
    "_41453_",
    "_41454_",
    "_41531_",
    "_41533_",
    "_41542_",
    "_41543_",
    "_41544_",
    "_41545_",
    "_41546_",
    "_41550_",
    "_41551_",
    "_41552_",
    "_41553_",
    "_41560_",
    "_41589_",
    "_41590_",
    "_41592_",
    "_41597_",
    "_41599_",
    "_41600_",
    "_41601_",
    "_41602_",
    "_41603_",
    "_41630_",
    "_41631_",
    "_41632_",
    "_41633_",
    "_41634_",
    "_41635_",
    "_41636_",
    "_41637_",
    "_41638_",
    "_41639_",
    "_41640_",
    "_41641_",
    "_41647_",
    "_41648_",
    "_41658_",
    "_41659_",
    "_41664_",
    "_41669_",
    "_41675_",
    "_41676_",
    "_41679_",
    "_41690_",
    "_41699_",
    "_41700_",
    "_41701_",
    "_41702_",
    "_41708_",
    "_41710_",
    "_41711_",
    "_41720_",
    "_41721_",
    "_41724_",
    "_41741_",
    "_41742_",
    "_41892_",
    "_41893_",
    "_41894_",
    "_41895_",
    "_41896_",
    "_41897_",
    "_41898_",
    "_41899_",
    "_41900_",
    "_41901_",
    "_41902_",
    "_41904_",
    "_41905_",
    "_41907_",
    "_41908_",
    "_41909_",
    "_41910_",
    "_42012_",
    "_42013_",
    "_42014_",
    "_42016_",
    "_42018_",
    "_42020_",
    "_42022_",
    "_42023_",
    "_42089_",
    "_42091_",
    "_42093_",
    "_42095_",
    "_42096_",
    "_42097_",
    "_42099_",
    "_42100_",
    "_42166_",
    "_42168_",
    "_42170_",
    "_42172_",
    "_42173_",
    "_42174_",
    "_42176_",
    "_42177_",
    "_42243_",
    "_42245_",
    "_42246_",
    "_42247_",
    "_42249_",
    "_42250_",
    "_42251_",
    "_42253_",
    "_42254_",
    "_42320_",
    "_42322_",
    "_42323_",
    "_42324_",
    "_42326_",
    "_42328_",
    "_42330_",
    "_42331_",
    "_42397_",
    "_42399_",
    "_42400_",
    "_42401_",
    "_42403_",
    "_42404_",
    "_42405_",
    "_42407_",
    "_42408_",
    "_42474_",
    "_42475_",
    "_42476_",
    "_42477_",
    "_42478_",
    "_42479_",
    "_42480_",
    "_42481_",
    "_42482_",
    "_42483_",
    "_42484_",
    "_43050_",
    "_48659_",
    "_51130_",
    "_51132_",
    "_51133_",
    "_51134_",
    "_51135_",
    "_51136_",
    "_51137_",
    "_51138_",
    "_51139_",
    "_51140_",
    "_51141_",
    "_51142_",
    "_51143_",
    "_51144_",
    "_51145_",
    "_51146_",
    "_51147_",
    "_51148_",
    "_51149_",
    "_51150_",
    "_51151_",
    "_51152_",
    "_51153_",
    "_51154_",
    "_51155_",
    "_51156_",
    "_51157_",
    "_51158_",
    "_51159_",
    "_51160_",
    "_51161_",
    "_51162_",
    "_51163_",
    "_51164_",
    "_51165_",
    "_51166_",
    "_51167_",
    "_51168_",
    "_51169_",
    "_51170_",
    "_51171_",
    "_51172_",
    "_51173_",
    "_51174_",
    "_51175_",
    "_51176_",
    "_51177_",
    "_51178_",
    "_51179_",
    "_51180_",
    "_51181_",
    "_51182_",
    "_51183_",
    "_51184_",
    "_51185_",
    "_51186_",
    "_51187_",
    "_51188_",
    "_51189_",
    "_51190_",
    "_51191_",
    "_51192_",
    "_51193_",
    "_51194_",
    "_51195_",
    "_58623_",
    "_58624_",
    "_58625_",
    "_58626_",
    "_58627_",
    "_58630_",
    "_58633_",
    "_58634_",
    "_58636_",
    "_58639_",
    "_58641_",
    "_68452_",
    "_68453_",
    "_68454_",
    "_68455_",
    "_68458_",
    "_68461_",
    "_68464_",
    "_68467_",
    "_68470_",
    "_68472_",
    "_69577_",
    "_69578_",
    "_69579_",
    "_69692_",
    "_69693_",
    "_69694_",
    "_69711_",
    "rebuffer1062",
    "rebuffer1063",
    "rebuffer1065",
    "rebuffer1066",
    "rebuffer1750",
    "rebuffer1751",
    "rebuffer1752",
    "rebuffer1753",
    "rebuffer1754",
    "rebuffer1755",
    "rebuffer1775",
    "rebuffer1777",
    "rebuffer1778",
    "rebuffer1782",
    "rebuffer1783",
    "rebuffer1784",
    "rebuffer2710",
    "rebuffer2781",
    "rebuffer2984",
    "rebuffer2985",
    "rebuffer2986",
    "rebuffer2987",
    "rebuffer2994",
    "rebuffer2995",
    "rebuffer2996",
    "rebuffer2997",
    "rebuffer2998",
    "rebuffer3067",
    "rebuffer3068",
    "rebuffer3069",
    "rebuffer3070",
    "rebuffer3071",
    "rebuffer3072",
    "rebuffer3710",
    "rebuffer3711",
    "rebuffer3712",
    "remap4063",
    "remap4064",
    "remap4072",
]
reason = "a functional ECO on the routed release 1.1 layout keeps its ports, pins, outline, every start cell's place and the clock tree, but for three new registers on the clock tree and the cells of the old cones that nothing reads any more"

# Goals of the ECO, fixed before its first routed run from the synthesized
# cone (294 logic cells and 3 registers added, 306 cells of the old cones
# swept, 340 nets changed) with allowances for hold and repair cells and for
# nets that the router moves.
[[goal]]
figure = "cells_added"
max = 480

[[goal]]
figure = "cells_removed"
max = 340

[[goal]]
figure = "nets_rerouted"
max = 1050
