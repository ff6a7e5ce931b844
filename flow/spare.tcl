source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] report.tcl]
read_db $PNR_DIR/4_place.odb
source [file join [file dirname [info script]] timing.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc dbu {um} {
    expr {round($um * $::units)}
}

proc um {value} {
    expr {double($value) / $::units}
}

# masters of a group
# Each gate class takes the LVT master that the netlist uses most for it, so
# a late change finds the drive that synthesis chose for such logic.
set used [dict create]
foreach inst [$block getInsts] {
    dict incr used [[$inst getMaster] getName]
}
proc most_used {pattern} {
    set best ""
    set most 0
    dict for {name count} $::used {
        if {[regexp "^($pattern)\[0-9\]+_ASAP7_75t_L\$" $name] && $count > $most} {
            set best $name
            set most $count
        }
    }
    if {$best eq ""} {
        error "the netlist has no LVT cell of class $pattern"
    }
    return $best
}

set group_masters {}
set alternates {}
foreach class $SPARE_GATE_CLASSES {
    set choices [lmap pattern [split $class |] {most_used $pattern}]
    lappend alternates $choices
}
set tie_master [$db findMaster $SPARE_TIE]
set flop_master [$db findMaster $SPARE_FLOP]
if {$tie_master eq "NULL" || $flop_master eq "NULL"} {
    error "no master $SPARE_TIE or $SPARE_FLOP"
}

# bands of the strip
# The banks stand in one row at mid-height, so the core has a band south of
# the bank row, the bank row itself beside each bank, and a band north of it.
set banks [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set bank_y0 inf
set bank_y1 -inf
foreach bank $banks {
    set box [$bank getBBox]
    set bank_y0 [expr {min($bank_y0, [$box yMin] - [dbu $MACRO_HALO_Y])}]
    set bank_y1 [expr {max($bank_y1, [$box yMax] + [dbu $MACRO_HALO_Y])}]
}
set band_south [expr {([$core yMin] + $bank_y0) / 2}]
set band_bank [expr {($bank_y0 + $bank_y1) / 2}]
set band_north [expr {($bank_y1 + [$core yMax]) / 2}]

# group grid
# Each slice column has SPARE_SLICE_COLUMNS groups in each outer band and one
# in the bank row, in the widest part of the slice beside its bank. The
# central region takes columns at the same pitch in all three bands.
# Slice and central columns come from the floorplan's placement regions,
# so the grid follows whatever widths the floorplan derived or froze. The
# placement drops the regions after its first pass, so they are read from
# the floorplan's own DEF.
set floorplan [open $PNR_DIR/1_floorplan.def r]
set floorplan_text [read $floorplan]
close $floorplan
if {![regexp {UNITS DISTANCE MICRONS (\d+)} $floorplan_text -> def_units]} {
    error "no units in $PNR_DIR/1_floorplan.def"
}
set spans [dict create]
foreach {line name x0 x1} [regexp -all -inline {\n\s*- (\S+) \( (-?\d+) -?\d+ \) \( (-?\d+) -?\d+ \)} \
    [lindex [regexp -inline {\nREGIONS .*?\nEND REGIONS} $floorplan_text] 0]] {
    dict lappend spans $name [expr {$x0 * $units / $def_units}] [expr {$x1 * $units / $def_units}]
}
proc region_span {name} {
    if {![dict exists $::spans $name]} {
        error "the floorplan has no region $name"
    }
    set x0 inf
    set x1 -inf
    foreach {left right} [dict get $::spans $name] {
        set x0 [expr {min($x0, $left)}]
        set x1 [expr {max($x1, $right)}]
    }
    return [list $x0 $x1]
}
set slice_x0 {}
set widths {}
for {set c 0} {$c < $SLICE_COUNT} {incr c} {
    lassign [region_span slice_$c] x0 x1
    lappend slice_x0 $x0
    lappend widths [expr {$x1 - $x0}]
}
if {[llength [lsort -unique $widths]] != 1} {
    error "slice regions differ in width: $widths"
}
set slice_width [lindex $widths 0]
lassign [region_span central] central_x0 central_x1
set pitch [expr {$slice_width / $SPARE_SLICE_COLUMNS}]

set sites {}
for {set c 0} {$c < $SLICE_COUNT} {incr c} {
    set x0 [lindex $slice_x0 $c]
    for {set k 0} {$k < $SPARE_SLICE_COLUMNS} {incr k} {
        set x [expr {$x0 + ($k * 2 + 1) * $pitch / 2}]
        lappend sites [list slice$c $x $band_south] [list slice$c $x $band_north]
    }
    set free [list $x0 [expr {$x0 + $slice_width}]]
    foreach bank $banks {
        set box [$bank getBBox]
        if {[$box xMin] >= $x0 && [$box xMax] <= $x0 + $slice_width} {
            set west [expr {[$box xMin] - [dbu $MACRO_HALO_X] - $x0}]
            set east [expr {$x0 + $slice_width - [$box xMax] - [dbu $MACRO_HALO_X]}]
            if {$west >= $east} {
                set free [list $x0 [expr {$x0 + $west}]]
            } else {
                set free [list [expr {$x0 + $slice_width - $east}] [expr {$x0 + $slice_width}]]
            }
        }
    }
    lappend sites [list slice$c [expr {([lindex $free 0] + [lindex $free 1]) / 2}] $band_bank]
}
set central_columns [expr {int(ceil(double($central_x1 - $central_x0) / $pitch))}]
for {set k 0} {$k < $central_columns} {incr k} {
    set x [expr {$central_x0 + ($k * 2 + 1) * ($central_x1 - $central_x0) / (2 * $central_columns)}]
    foreach y [list $band_south $band_bank $band_north] {
        lappend sites [list central $x $y]
    }
}

# groups nearest the registers of apb_clk take its spare flops too
set register_x 0.0
set register_y 0.0
set register_cells [all_registers -clock $SCAN_REGISTER_CLOCK -cells]
foreach cell $register_cells {
    set box [[sta::sta_to_db_inst $cell] getBBox]
    set register_x [expr {$register_x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $register_cells]}]
    set register_y [expr {$register_y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $register_cells]}]
}
set by_distance {}
set index 0
foreach site $sites {
    lassign $site area x y
    lappend by_distance [list $index [expr {abs($x - $register_x) + abs($y - $register_y)}]]
    incr index
}
set register_groups [lmap entry [lrange [lsort -real -index 1 $by_distance] 0 [expr {$SPARE_REGISTER_FLOPS - 1}]] {lindex $entry 0}]

# free sites by query
# Rows are cut around the bank halos, so each row piece is searched apart.
# Taps, banks and spares already placed hold their sites; the cells that are
# only globally placed do not, and detailed placement moves them off the
# fixed spares later.
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$row getSite] getWidth] [$row getOrient]]
}
set taken [dict create]
proc hold_sites {x0 y0 x1 y1} {
    set index 0
    foreach row $::rows {
        lassign $row object rx0 ry0 rx1 ry1
        if {$y0 < $ry1 && $y1 > $ry0 && $x0 < $rx1 && $x1 > $rx0} {
            dict lappend ::taken $index [list $x0 $x1]
        }
        incr index
    }
}
foreach inst [$block getInsts] {
    if {[$inst isFixed]} {
        set box [$inst getBBox]
        hold_sites [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    hold_sites [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc free_spot {x y width} {
    set best {}
    set best_cost inf
    set index 0
    foreach row $::rows {
        lassign $row object rx0 ry0 rx1 ry1 site orient
        set cost_y [expr {abs($ry0 - $y)}]
        if {$cost_y >= $best_cost} {
            incr index
            continue
        }
        set spans [lsort -integer -index 0 [expr {[dict exists $::taken $index] ? [dict get $::taken $index] : {}}]]
        set gaps {}
        set start $rx0
        foreach span $spans {
            lassign $span s0 s1
            if {$s0 > $start} {
                lappend gaps [list $start $s0]
            }
            set start [expr {max($start, $s1)}]
        }
        if {$start < $rx1} {
            lappend gaps [list $start $rx1]
        }
        foreach gap $gaps {
            lassign $gap g0 g1
            set g0 [expr {$rx0 + int(ceil(double($g0 - $rx0) / $site)) * $site}]
            set last [expr {$g1 - $width}]
            if {$last < $g0} {
                continue
            }
            set cx [expr {$rx0 + round(double($x - $width / 2 - $rx0) / $site) * $site}]
            set cx [expr {min(max($cx, $g0), $rx0 + int(floor(double($last - $rx0) / $site)) * $site)}]
            set cost [expr {abs($cx + $width / 2 - $x) + $cost_y}]
            if {$cost < $best_cost} {
                set best [list $index $cx $ry0 $orient]
                set best_cost $cost
            }
        }
        incr index
    }
    if {![llength $best]} {
        error "no free site near [um $x], [um $y]"
    }
    return $best
}

proc place_spare {inst x y} {
    set width [[$inst getMaster] getWidth]
    lassign [free_spot $x $y $width] index cx cy orient
    $inst setOrient $orient
    $inst setLocation $cx $cy
    $inst setPlacementStatus FIRM
    dict lappend ::taken $index [list $cx [expr {$cx + $width}]]
}

# nets the spare flops join
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "no net on port $name"
    }
    return [$bterm getNet]
}
set enable_net [port_net $SCAN_ENABLE]
set clock_nets [dict create $SCAN_CORE_CLOCK [port_net $SCAN_CORE_CLOCK] $SCAN_REGISTER_CLOCK [port_net $SCAN_REGISTER_CLOCK]]

# groups
# Gate inputs and flop data inputs are tied low by the group's own tie cell,
# and gate outputs are left open. Gates, ties and tie nets are held from
# repair and resizing. The flops are left free, because the tree builder
# stops at a held sink, and they take SE and SI as every scan flop does, so
# that stitching and the tree take them.
set lines [list "spare cells of $DESIGN_NAME (group, area, x, y, cells)"]
set counts [dict create]
set group 0
foreach site $sites {
    lassign $site area x y
    set prefix [format "spare_g%02d" $group]
    set members {}
    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
    place_spare $tie $x $y
    set tie_net [odb::dbNet_create $block ${prefix}_tie_net]
    [$tie findITerm L] connect $tie_net
    set_dont_touch [get_cells ${prefix}_tie]
    dict incr counts $SPARE_TIE
    set slot 0
    foreach choices $alternates {
        set master_name [lindex $choices [expr {$group % [llength $choices]}]]
        set master [$db findMaster $master_name]
        regexp {^([A-Z]+[0-9]*)} $master_name -> kind
        set inst [odb::dbInst_create $block $master [format "%s_%s_%d" $prefix [string tolower $kind] $slot]]
        place_spare $inst $x $y
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $tie_net
            }
        }
        set_dont_touch [get_cells [$inst getName]]
        lappend members $master_name
        dict incr counts $master_name
        incr slot
    }
    set flop_clocks [list $SCAN_CORE_CLOCK]
    if {$group in $register_groups} {
        lappend flop_clocks $SCAN_REGISTER_CLOCK
    }
    foreach clock $flop_clocks {
        set name [format "%s_flop_%s" $prefix $clock]
        set flop [odb::dbInst_create $block $flop_master $name]
        place_spare $flop $x $y
        [$flop findITerm D] connect $tie_net
        [$flop findITerm CLK] connect [dict get $clock_nets $clock]
        [$flop findITerm SE] connect $enable_net
        set output [odb::dbNet_create $block ${name}_qn]
        [$flop findITerm QN] connect $output
        [$flop findITerm SI] connect $output
        lappend members "$SPARE_FLOP on $clock"
        dict incr counts "$SPARE_FLOP on $clock"
    }
    set_dont_touch [get_nets ${prefix}_tie_net]
    lappend lines [format "  %3d  %-8s %8.3f %7.3f  %s" $group $area [um $x] [um $y] [join $members {, }]]
    incr group
}
global_connect

set total 0
lappend lines "spare cells by master"
dict for {name count} $counts {
    lappend lines [format "  %-40s %4d" $name $count]
    incr total $count
}
lappend lines [format "  %-40s %4d in %d groups" total $total $group]

write_db $PNR_DIR/4_spare.odb

set report [open $REPORTS_DIR/4_spare_cells.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

# The new cells stand on sites that global placement gave to others, and no
# cell has moved off them yet, so the worst path here is read and kept.
stage_report 4_spare 0 1
