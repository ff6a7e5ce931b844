source [file join [file dirname [info script]] load.tcl]
read_db $PNR_DIR/2_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findBTerm $SCAN_ENABLE]
if {$scan_enable eq "NULL"} {
    error "no port $SCAN_ENABLE"
}
set enable_net [$scan_enable getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $SCAN_ENABLE]
    $scan_enable connect $enable_net
}

# plain flops by their scan twins
# The twins have two pins more, so each flop is made anew with its nets and
# name. SI takes the flop's own QN until the chains are stitched, which keeps
# the first placement free of a tie net that would pull every flop together.
set swapped [dict create]
set kept [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![regexp {^(DFF[A-Za-z0-9]*)_(ASAP7_75t_[A-Z]+)$} $name -> family suffix]} {
        continue
    }
    if {![dict exists $SCAN_FLOP_MAP $family]} {
        dict incr kept $name
        continue
    }
    set twin_name [dict get $SCAN_FLOP_MAP $family]_$suffix
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
        error "no master $twin_name for $name"
    }
    set flop_name [$inst getName]
    set flop [odb::dbInst_create $block $twin "${flop_name}_scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        $iterm disconnect
        [$flop findITerm $pin] connect $net
    }
    odb::dbInst_destroy $inst
    $flop rename $flop_name
    [$flop findITerm SE] connect $enable_net
    set output [[$flop findITerm QN] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "${flop_name}_qn"]
        [$flop findITerm QN] connect $output
    }
    [$flop findITerm SI] connect $output
    dict incr swapped "$name -> $twin_name"
}
global_connect

if {[dict size $kept]} {
    error "flops without a scan twin: $kept"
}

write_db $PNR_DIR/3_scan_swap.odb

set lines [list "scan swap of $DESIGN_NAME"]
set total 0
dict for {pair count} $swapped {
    lappend lines [format "  %-46s %6d" $pair $count]
    incr total $count
}
lappend lines [format "  %-46s %6d" total $total]
lappend lines "  SE on $SCAN_ENABLE, SI on the flop's own QN until stitching"
with_output_to_variable area {report_design_area}
lappend lines [string trim $area]
set report [open $REPORTS_DIR/3_scan_swap.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
