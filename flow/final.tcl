source [file join [file dirname [info script]] load.tcl]
read_db $PNR_DIR/13_eco_hold.odb

write_db $PNR_DIR/final.odb
write_def $PNR_DIR/final.def
write_verilog -remove_cells $FILL_CELLS $PNR_DIR/final.v
file copy -force $SDC_FILE $PNR_DIR/final.sdc
