# 1 GHz grade, what differs from flow/settings.tcl

set SDC_FILE constraints/kvsq_1ghz_func.sdc

# The outline, the slice columns and so the banks and pins are release 1.1's,
# whatever the grade's cell area.
set GRADE_FROZEN_SLICE_WIDTH 24.462

# Setup reads about 15 ps better at sign-off than on the routed database,
# and the routed grade closes with far less slack than release 1.1, so the
# routed repair aims only at a few ps above that difference.
set ECO_SETUP_MARGIN 20

# spare cells of stepping A0, after the first global placement
set SPARE_CELLS 1
# gate classes of a group, each the netlist's most used LVT master of its
# class; a class of two alternates from group to group
set SPARE_GATE_CLASSES {INVx BUFx NAND2x NOR2x AND2x|OR2x AOI21x OAI21x XOR2x}
# scan twin of the netlist's most used flop
set SPARE_FLOP SDFHx1_ASAP7_75t_L
set SPARE_TIE TIELOx1_ASAP7_75t_L
set SPARE_SLICE_COLUMNS 2
# groups nearest the register area that carry an apb_clk flop as well
set SPARE_REGISTER_FLOPS 4
# largest distance, in um, from any register to its nearest group
set SPARE_REACH 20
