source [file join [file dirname [info script]] load.tcl]
read_db $PNR_DIR/1_floorplan.odb

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rail width from the cells' own supply pins
set tap [[ord::get_db] findMaster $TAP_CELL_NAME]
set rail_width ""
foreach mterm [$tap getMTerms] {
    if {[$mterm getSigType] eq "POWER"} {
        set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
        set rail_width [expr {double([$box yMax] - [$box yMin]) / $dbu}]
    }
}
if {$rail_width eq ""} {
    error "$TAP_CELL_NAME has no power pin"
}

# M7 straps with every centre on a routing track
# The M6 lines stop at the bank grids' halos, and a strap across such an end
# would get a V6 narrower than itself, which the V6 rules refuse. The first
# centre is therefore the track nearest the middle of the first pitch from
# which no strap crosses a line end.
set m7 [$tech findLayer M7]
lassign [[$block findTrackGrid $m7] getGridPatternX 0] track_origin track_count track_step
set m7_pitch [expr {round($PDN_M7_STRAP_PITCH * $dbu)}]
set m7_width [expr {round($PDN_M7_STRAP_WIDTH * $dbu)}]
set m7_gap [expr {round($PDN_M7_STRAP_SPACING * $dbu)}]
if {$m7_pitch % $track_step} {
    error "M7 strap pitch $PDN_M7_STRAP_PITCH is not a whole number of tracks"
}
set line_ends {}
set bank_halo [expr {round($PDN_BANK_HALO * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $MACRO_MASTER} {
        set box [$inst getBBox]
        lappend line_ends [expr {[$box xMin] - $bank_halo}] [expr {[$box xMax] + $bank_halo}]
    }
}
set middle [expr {$track_origin + round(double([$core xMin] + $m7_pitch / 2 - $track_origin) / $track_step) * $track_step}]
set m7_centre ""
for {set step 0} {$step < $m7_pitch / $track_step && $m7_centre eq ""} {incr step} {
    foreach centre [list [expr {$middle + $step * $track_step}] [expr {$middle - $step * $track_step}]] {
        set clear 1
        foreach strap [list $centre [expr {$centre + $m7_width + $m7_gap}]] {
            for {set x $strap} {$x < [$core xMax]} {incr x $m7_pitch} {
                foreach end $line_ends {
                    if {abs($x - $end) < $m7_width / 2 + $track_step} {
                        set clear 0
                    }
                }
            }
        }
        if {$clear} {
            set m7_centre $centre
            break
        }
    }
}
if {$m7_centre eq ""} {
    error "every M7 strap offset crosses the end of an M6 line at a bank"
}
set m7_offset [expr {double($m7_centre - [$core xMin]) / $dbu}]

# M6 straps as combs of thin lines between the rails
# A wide M6 strap over the rows would cover the rails and block their via
# stacks to M7, so each strap is a comb of minimum-width lines, one in the
# middle of each gap between two rails, clear of the stacks on both sides.
set row [lindex [$block getRows] 0]
set row_height [[$row getSite] getHeight]
set row_y [lindex [$row getOrigin] 1]
set m6_pitch [expr {round($PDN_M6_STRAP_PITCH * $dbu)}]
set m6_width [expr {round($PDN_M6_LINE_WIDTH * $dbu)}]
if {$m6_pitch % $row_height} {
    error "M6 strap pitch $PDN_M6_STRAP_PITCH is not a whole number of rows"
}
set first_gap [expr {$row_y + (($m6_pitch - 2 * $PDN_M6_LINES * $row_height) / 2 / $row_height) * $row_height + $row_height / 2}]
set m6_spacing [expr {double($PDN_M6_LINES * $row_height - $m6_width) / $dbu}]

# core grid, with strap offsets to their centres
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins $PDN_PIN_LAYER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
for {set line 0} {$line < $PDN_M6_LINES} {incr line} {
    set centre [expr {$first_gap + $line * $row_height}]
    add_pdn_stripe -grid core -layer M6 -width $PDN_M6_LINE_WIDTH -spacing $m6_spacing \
        -pitch $PDN_M6_STRAP_PITCH -offset [expr {double($centre - [$core yMin]) / $dbu}]
}
add_pdn_stripe -grid core -layer M7 -width $PDN_M7_STRAP_WIDTH -spacing $PDN_M7_STRAP_SPACING \
    -pitch $PDN_M7_STRAP_PITCH -offset $m7_offset
# Minimum-width pads in the stacks keep each cut as wide as the metal across
# it, as the via rules of the deck ask; M5 pads as wide as M7 would also
# pass the widest M5 allowed.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -min_width_layers {M3 M4 M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $PDN_CUT_PITCH

# bank grid, M5 straps over the M4 supply pins and wide M6 straps up to M7,
# within the footprint where no rails run
define_pdn_grid -name bank -macro -cells $MACRO_MASTER -voltage_domains CORE -starts_with POWER -grid_over_boundary \
    -halo $PDN_BANK_HALO
add_pdn_stripe -grid bank -layer M5 -width $PDN_BANK_M5_WIDTH -pitch $PDN_BANK_M5_PITCH \
    -offset [expr {$PDN_BANK_M5_PITCH / 4}]
add_pdn_stripe -grid bank -layer M6 -width $PDN_BANK_M6_WIDTH -pitch $PDN_BANK_M6_PITCH \
    -offset [expr {$PDN_BANK_M6_PITCH / 4}]
add_pdn_connect -grid bank -layers {M4 M5}
add_pdn_connect -grid bank -layers {M5 M6}
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch $PDN_CUT_PITCH

# Untrimmed, each M6 line runs past its last via, which the V6 enclosure
# rule needs.
pdngen -skip_trim -failed_via_report $REPORTS_DIR/2_pdn_failed_vias.rpt

# M7 keep-outs in the margins
# The chip's M7 straps meet each strap of the block across the margin
# between the die edge and the strap's end, and the abstract leaves that
# column open. Where the settings ask for it, the router is kept off M7
# there, by the strap's width and the spacing that width needs on each side.
set margin_keepouts 0
if {[info exists PDN_M7_MARGIN_KEEPOUT] && $PDN_M7_MARGIN_KEEPOUT} {
    set die [$block getDieArea]
    foreach name {VDD VSS} {
        foreach swire [[$block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $m7 || [$box getDX] != $m7_width} {
                    continue
                }
                set clearance [$m7 getSpacing $m7_width]
                set x0 [expr {[$box xMin] - $clearance}]
                set x1 [expr {[$box xMax] + $clearance}]
                foreach {y0 y1} [list [$die yMin] [$box yMin] [$box yMax] [$die yMax]] {
                    if {$y1 > $y0} {
                        odb::dbObstruction_create $block $m7 $x0 $y0 $x1 $y1
                        incr margin_keepouts
                    }
                }
            }
        }
    }
}

# share of the signal track length that the straps take
# A track is lost along a strap where a minimum-width wire on it would break
# the spacing to the strap, which grows with the strap's width.
proc track_share {layer_name widths} {
    set layer [$::tech findLayer $layer_name]
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set grid [$::block findTrackGrid $layer]
    set tracks [lsort -integer [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]]
    set low [expr {$vertical ? [$::core xMin] : [$::core yMin]}]
    set high [expr {$vertical ? [$::core xMax] : [$::core yMax]}]
    set length [expr {$vertical ? [$::core dy] : [$::core dx]}]
    set tracks [lmap track $tracks {expr {$track >= $low && $track <= $high ? $track : [continue]}}]
    set widths [lmap width $widths {expr {round($width * $::dbu)}}]
    set shapes 0
    set lost 0.0
    foreach name {VDD VSS} {
        foreach swire [[$::block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer} {
                    continue
                }
                set across [expr {$vertical ? [$box getDX] : [$box getDY]}]
                if {$across ni $widths} {
                    continue
                }
                incr shapes
                set clearance [expr {[$layer getSpacing $across] + [$layer getWidth] / 2}]
                set lo [expr {($vertical ? [$box xMin] : [$box yMin]) - $clearance}]
                set hi [expr {($vertical ? [$box xMax] : [$box yMax]) + $clearance}]
                set covered 0
                foreach track $tracks {
                    if {$track > $lo && $track < $hi} {
                        incr covered
                    }
                }
                set lost [expr {$lost + $covered * double($vertical ? [$box getDY] : [$box getDX])}]
            }
        }
    }
    list $shapes [llength $tracks] [expr {100.0 * $lost / ([llength $tracks] * double($length))}]
}

write_db $PNR_DIR/2_pdn.odb

set lines {}
lappend lines "power grid of $DESIGN_NAME"
lappend lines [format "rails     M1 and M2 follow-pin, %.3f um" $rail_width]
foreach {layer widths pitch} [list M6 [list $PDN_M6_LINE_WIDTH $PDN_BANK_M6_WIDTH] $PDN_M6_STRAP_PITCH M7 $PDN_M7_STRAP_WIDTH $PDN_M7_STRAP_PITCH] {
    lassign [track_share $layer $widths] shapes total share
    lappend lines [format "%-9s %4d shapes %s um wide, pairs at %.3f um, %.1f %% of %d tracks taken" \
        $layer $shapes [join $widths /] $pitch $share $total]
}
if {$margin_keepouts} {
    lappend lines [format "M7 keep-outs %d in the margins beyond the strap ends" $margin_keepouts]
}
set broken {}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend broken $net
        lappend lines [format "%-9s fails: %s" $net $message]
    } else {
        lappend lines [format "%-9s connected" $net]
    }
}
set report [open $REPORTS_DIR/2_pdn.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
if {[llength $broken]} {
    file delete $PNR_DIR/2_pdn.odb
    error "supply nets not connected: $broken"
}
