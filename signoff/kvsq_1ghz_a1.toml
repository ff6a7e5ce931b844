include = "signoff/kvsq_1ghz_a1.limits.toml"
design = "$src/design.json"

# src may point at another copy of the sources, as at the copy without the
# register reset mend that the bench must fail
[vars]
src = "build/grade/1ghz_a1_reset/src"
layout = "build/grade/1ghz_a1_reset/pnr"

# The size check allows 1.5 times the cells of the limits by default. The
# grade is held to the 80,000 synthesized cells themselves, twice the size
# corrected at RTL freeze.
[limits]
size_ratio = 1.0

[files]
synth = "build/grade/1ghz_a1_reset/synth/kvsq.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[platform]
lef = ["build/platform/lef/asap7_tech_1x_201209.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

[[macro]]
name = "fakeregfile_64x64"
model = ["$src/model/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/kvsq_1ghz_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kvsq_1ghz_shift.sdc"]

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

# The shift constraints hold SE of the 56 apb_clk registers and of the
# request clock gate high by case analysis on those pins. The crossing check
# holds each such pin's whole net instead, and carries the value on through
# the scan_en buffers behind it. In the release 1.3 grade's layout that held
# SE high on 118 core-domain flops, the first stages of the request and
# FWD_OFF synchronizers among them, while the held request word's paths into
# GUARD, ERROR and the response word stayed open, so the check found those
# paths with no synchronizer to qualify them. The timer keeps the value on
# the named pins alone. Which flops the check takes follows the scan_en
# buffer tree, not the chain order, and in release 1.2's layout it hid every
# such path. The word is loaded only while the handshake is idle in both
# modes, and the functional mode proves its qualifier.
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


# A1 is a metal-only change of A0, made in two steps on spare cells (the
# register change, then the register reset mend): the same cells in the same
# places, fill included, and A0's ports, pins, pin order and outline, which
# are release 1.1's
[frozen]
start = "build/grade/1ghz/pnr/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "A1 reuses the base layers of A0 and changes only metal and vias, by spare cells already placed in A0"

# The register change touches 8 nets: the two spare gates' outputs and inputs
# and the tie net they leave. Its allowance adds three moved neighbours for
# each touched net, where the router makes room for the new wires (release
# 1.2 moved about a quarter more nets than it touched, and a small change has
# more neighbours for each net), and one pin-access repair for each of the 8
# pins that it reconnects: 40. The register reset mend, fixed before its
# first routed run, touches 9 nets (the three spare gates' outputs, the three
# cuts they read, the old D of CONTROL and two tie nets) and reconnects 10
# pins, so the same rule adds 9 + 27 + 10 = 46.
[[goal]]
figure = "nets_rerouted"
max = 86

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
