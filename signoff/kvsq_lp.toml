include = "signoff/kvsq_lp.limits.toml"
design = "build/lowpower/src/design.json"

[vars]
layout = "build/lowpower/pnr"

# The size check allows 1.5 times the cells of the limits by default. The
# revision is held to the 94,000 cells themselves, twice the planned size.
[limits]
size_ratio = 1.0

[files]
synth = "build/lowpower/synth/kvsq.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[platform]
lef = ["build/platform/lef/asap7_tech_1x_201209.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/lowpower/src/model/fakeregfile_64x64.sv"]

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

# In the shift mode the check takes a raw reset's path to a synchronizer's
# first stage wherever the case analysis leaves that flop's scan_en net free,
# which follows the layout's scan_en buffers, and in the revision's layout it
# finds the register reset's path into the core domain's copy of it.
[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
modes = ["shift"]
reason = "the register reset goes only to two-flop synchronizers, one in each domain, in the shift mode as in the functional mode"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.u_cdc.request_toggle", "u_apb.u_cdc.acknowledge_toggle"]
reason = "toggles of the request and acknowledge handshake between apb_clk and clk"

# The shift constraints hold SE of the register-domain flops and of the
# request clock gate high by case analysis on those pins. The crossing check
# holds each such pin's whole net instead, and carries the value on through
# the scan_en buffers behind it, so in the revision's layout, as in the 1 GHz
# grade's, it takes the first stages of the synchronizers as held and finds
# the held request word's paths into the response word with no qualifier.
# Which flops it takes follows the scan_en buffer tree of the layout. The
# word is loaded only while the handshake is idle in both modes, and the
# functional mode proves its qualifier.
[[crossing]]
scheme = "other"
from = ["u_apb.u_cdc.request_held"]
modes = ["shift"]
reason = "held request word in the shift mode, where the check holds the scan_en nets behind the case-analysis pins, and so the synchronizers' first stages, and cannot follow the qualifier that the functional mode proves"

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
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the revision has its own layout from synthesis on, and takes release 1.1's slot, so its ports, pin shapes, pin order and outline are release 1.1's"
