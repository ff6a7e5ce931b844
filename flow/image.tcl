source [file join [file dirname [info script]] settings.tcl]
source $PLATFORM_TCL

read_lef $platform(tech_lef)
foreach lef $platform(stack_cell_lefs) {
    read_lef $lef
}
read_lef $platform(stack_macro_lef)
read_def $PNR_DIR/7_detail_place.def

# supply nets hidden, as they would cover the cells
save_image -width 2400 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} \
    $PNR_DIR/placed.png
