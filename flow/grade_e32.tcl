# 32-entry derivative, what differs from flow/settings.tcl

# Outline from the first synthesis at 32 entries: 48% utilization of the core
# by cells and banks at 4:1, as the floorplan derives it, then frozen.
set FROZEN_DIE {229.662 59.130}

# spare cells by A0's rules, on a grid that the floorplan's own slice and
# central regions set
set SPARE_CELLS 1
set SPARE_GATE_CLASSES {INVx BUFx NAND2x NOR2x AND2x|OR2x AOI21x OAI21x XOR2x}
set SPARE_FLOP SDFHx1_ASAP7_75t_L
set SPARE_TIE TIELOx1_ASAP7_75t_L
set SPARE_SLICE_COLUMNS 2
set SPARE_REGISTER_FLOPS 4
set SPARE_REACH 20

# The first routed layout put an M7 jog of a signal net above a strap's end
# in the north margin, where the abstract leaves the strap's column open for
# the chip's own strap, so M7 is kept free there.
set PDN_M7_MARGIN_KEEPOUT 1
