source [file join [file dirname [info script]] settings.tcl]
source $PLATFORM_TCL

# the router's own commands, by the make include
if {![info exists ::env(PNR_HOOKS)]} {
    error "PNR_HOOKS names no file of the router's own commands"
}
source $::env(PNR_HOOKS)
set_thread_count $::env(VIEWS_THREADS)
read_db $PNR_DIR/final.odb

# every layer in use blocked over the die; the pins are cut out afterwards
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
write_verilog -include_pwr_gnd -remove_cells $FILL_CELLS $::env(VIEWS_NETLIST)
