include = "signoff/kvsq_e32.limits.toml"
design = "$src/design.json"

# src may point at another copy of the sources, as at the 48-entry copy
# that the entry-count goal must fail
[vars]
src = "build/derivative/e32_reset/src"
layout = "build/derivative/e32_reset/pnr"

# The size check allows 1.5 times the cells of the limits by default. The
# derivative is held to the 60,800 synthesized cells themselves, twice its
# planned size.
[limits]
size_ratio = 1.0

[files]
synth = "build/derivative/e32_reset/synth/kvsq.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[platform]
lef = ["build/platform/lef/asap7_tech_1x_201209.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

[[macro]]
name = "fakeregfile_64x64"
model = ["$src/model/fakeregfile_64x64.sv"]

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

# The outline is fixed from the first synthesis at 32 entries: 48% of the
# core by cells and banks at 4:1, a die of 229.662 x 59.130 um.
[[goal]]
figure = "die_area_um2"
min = 13579.5
max = 13580.5

# The register reset mend is a metal-only change of the released layout, on
# spare cells placed in it
[frozen]
start = "build/derivative/e32/pnr/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "the mend reuses the base layers of the released derivative and changes only metal and vias, by spare cells already placed in it"

# Fixed before the mend's first routed run. It touches 9 nets (the three
# spare gates' outputs, the three cuts they read, the old D of CONTROL and two
# tie nets) and reconnects 10 pins. The allowance is A1's rule: three moved
# neighbours for each touched net and one pin-access repair for each
# reconnected pin, 9 + 27 + 10 = 46.
[[goal]]
figure = "nets_rerouted"
max = 46

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
