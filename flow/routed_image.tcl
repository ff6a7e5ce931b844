source [file join [file dirname [info script]] settings.tcl]
source $PLATFORM_TCL

read_lef $platform(tech_lef)
foreach lef $platform(stack_cell_lefs) {
    read_lef $lef
}
read_lef $platform(stack_macro_lef)
read_def $PNR_DIR/final.def

# supply nets and fillers hidden, so that the signal and clock wires show
save_image -width 2400 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} \
    -display_option [list {Instances/Physical/Fill cell} false] \
    $PNR_DIR/routed.png
