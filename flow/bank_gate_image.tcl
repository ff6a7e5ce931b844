source [file join [file dirname [info script]] settings.tcl]
source $PLATFORM_TCL

read_lef $platform(tech_lef)
foreach lef $platform(stack_cell_lefs) {
    read_lef $lef
}
read_lef $platform(stack_macro_lef)
read_def $PNR_DIR/final.def

# bank 0's west edge with its two clock gates, found by the bank's clock pins
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set bank ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match {*slice?\[0?\]*} [$inst getName]]} {
        set bank $inst
    }
}
if {$bank eq ""} {
    error "no bank 0 in $PNR_DIR/final.def"
}
set pin [[$bank findITerm rclk] getBBox]
set x [expr {double([$pin xMin]) / $units}]
set y [expr {double([$pin yMin]) / $units}]

# signal and supply nets and fillers hidden, so that the gates and their
# clock wires show
save_image -area [list [expr {$x - 7.0}] [expr {$y - 1.5}] [expr {$x + 1.5}] [expr {$y + 1.5}]] -width 1600 \
    -display_option {Nets/Signal false} -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option [list {Instances/Physical/Fill cell} false] \
    $PNR_DIR/bank_gates.png
