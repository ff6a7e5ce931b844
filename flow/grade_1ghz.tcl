# 1 GHz grade, what differs from flow/settings.tcl

set SDC_FILE constraints/kvsq_1ghz_func.sdc

# The outline, the slice columns and so the banks and pins are release 1.1's,
# whatever the grade's cell area.
set GRADE_FROZEN_SLICE_WIDTH 24.462

# Setup reads about 15 ps better at sign-off than on the routed database,
# and the routed grade closes with far less slack than release 1.1, so the
# routed repair aims only at a few ps above that difference.
set ECO_SETUP_MARGIN 20
