#!/usr/bin/env python3
# deliberately wrong register slaves for the back-to-back transfers of the registers run
import sys
from pathlib import Path

START = "  assign transfer_new = apb_sel && !apb_ready && !waiting;\n"

FAULTS = {
    # a register-domain transfer starts again in the cycle of apb_ready while apb_sel stays high
    "restart": "  assign transfer_new = apb_sel && !waiting && !(apb_ready && !local_select);\n",
    # a setup phase straight after an access phase is ignored, only one after an idle cycle starts a transfer
    "idle": "  logic after_access;\n"
            "  always_ff @(posedge apb_clk) after_access <= apb_sel && (after_access || apb_ready);\n"
            "  assign transfer_new = apb_sel && !apb_ready && !waiting && !after_access;\n",
}

fault, source, target = sys.argv[1:4]
if fault not in FAULTS:
    sys.exit(f"make_bad.py: unknown fault {fault}, known: {' '.join(FAULTS)}")
text = Path(source).read_text()
if text.count(START) != 1:
    sys.exit(f"make_bad.py: the transfer start line is not found exactly once in {source}")
Path(target).parent.mkdir(parents=True, exist_ok=True)
Path(target).write_text(text.replace(START, FAULTS[fault]))
