# low-power revision, what differs from flow/settings.tcl

# The outline, the slice columns and so the banks and pins are release 1.1's,
# whatever the revision's cell area.
set GRADE_FROZEN_SLICE_WIDTH 24.462

# Each bank clock pin has a gate of its own, placed west of the halo in the
# row of its pin and hung on the register tree where release 1.1 has the
# bank buffer.
set BANK_CLOCK_GATES 1
# ICGx8DC from its clock pin into one macro clock pin at SS, in ps, for the
# latency that placement sets on the gate clock pins
set BANK_GATE_DELAY 36

# The timed placement pass, which runs without the slice regions, took the
# search-mask register of byte 2 of slice 0 with its 48 candidate gates
# about 40 um east, into the column of slice 2, in the revision's first
# placement. Slice registers that far out are moved back after that pass.
set PLACE_HOLD_SLICE_REGISTERS 1

# tree nets tried on each bank clock gate, nearest the target first
set CTS_BANK_GATE_TRIALS 12
