source [file join [file dirname [info script]] load.tcl]

read_lef $platform(tech_lef)
foreach lef $platform(stack_cell_lefs) {
    read_lef $lef
}
read_lef $platform(stack_macro_lef)
read_verilog $SYNTH_NETLIST
link_design $DESIGN_NAME

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [$db getTech]

proc um {value} {
    expr {double($value) / $::dbu}
}

proc dbu {value} {
    expr {round($value * $::dbu)}
}

# synthesized area, by slice
set cell_area 0.0
set named_area 0.0
set macro_area 0.0
set slice_area [lrepeat $SLICE_COUNT 0.0]
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set slice -1
    if {[regexp $SLICE_PATTERN [$inst getName] -> index]} {
        set index [scan $index %d]
        if {$index < $SLICE_COUNT} {
            set slice $index
        }
    }
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        if {[$master getName] eq $MACRO_MASTER} {
            lappend macros [list $slice $inst]
        }
    } else {
        set cell_area [expr {$cell_area + $area}]
        if {[regexp {[./]} [$inst getName]]} {
            set named_area [expr {$named_area + $area}]
        }
        if {$slice >= 0} {
            lset slice_area $slice [expr {[lindex $slice_area $slice] + $area}]
        }
    }
}

set macros [lsort -integer -index 0 $macros]
set indices [lmap entry $macros {lindex $entry 0}]
set expected {}
for {set c 0} {$c < $SLICE_COUNT} {incr c} {
    lappend expected $c
}
if {$indices ne $expected} {
    error "expected one $MACRO_MASTER for each slice 0 to [expr {$SLICE_COUNT - 1}], found slices {$indices}"
}

# core and die on the row and site grid
set site [[$db findMaster $TAP_CELL_NAME] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set margin [dbu $CORE_MARGIN]
if {$margin % $site_width || $margin % $row_height} {
    error "core margin $CORE_MARGIN is not on the site and row grid"
}
# A speed grade keeps the frozen outline whatever its cell area.
if {[info exists GRADE_FROZEN_SLICE_WIDTH]} {
    lassign $FROZEN_DIE frozen_width frozen_height
    set rows [expr {([dbu $frozen_height] - 2 * $margin) / $row_height}]
    set core_height [expr {$rows * $row_height}]
    set sites [expr {([dbu $frozen_width] - 2 * $margin) / $site_width}]
} else {
    set core_target [expr {($cell_area + $macro_area) / ($CORE_UTILIZATION / 100.0)}]
    set rows [expr {round(sqrt($core_target * $CORE_ASPECT_RATIO) / [um $row_height])}]
    set core_height [expr {$rows * $row_height}]
    set sites [expr {round($core_target / [um $core_height] / [um $site_width])}]
}
set core_width [expr {$sites * $site_width}]
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_width [expr {$core_x1 + $margin}]
set die_height [expr {$core_y1 + $margin}]

# the outline is fixed from RTL freeze on
lassign $FROZEN_DIE frozen_width frozen_height
if {[dbu $frozen_width] != $die_width || [dbu $frozen_height] != $die_height} {
    error "the die of [um $die_width] x [um $die_height] um differs from the frozen $frozen_width x $frozen_height um"
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ([um $core_width] * [um $core_height])}]

initialize_floorplan -site [$site getName] \
    -die_area [list 0 0 [um $die_width] [um $die_height]] \
    -core_area [list [um $core_x0] [um $core_y0] [um $core_x1] [um $core_y1]]
source $platform(make_tracks)

# slice columns
# Each slice is as wide as its own cells and bank need, and the central
# region takes the rest. Cells that synthesis left without a module in their
# name are shared out as the named ones are.
set slice_cells 0.0
foreach area $slice_area {
    set slice_cells [expr {$slice_cells + $area}]
}
if {$slice_cells == 0.0} {
    error "no cell name matches $SLICE_PATTERN, so the slice widths cannot be sized"
}
set slice_cells [expr {$slice_cells / $named_area * $cell_area}]
set slice_share [expr {($slice_cells + $macro_area) / ($cell_area + $macro_area)}]
if {[info exists GRADE_FROZEN_SLICE_WIDTH]} {
    set slice_width [dbu $GRADE_FROZEN_SLICE_WIDTH]
} else {
    set slice_width [expr {int($core_width * $slice_share / $SLICE_COUNT / $site_width) * $site_width}]
}
set half [expr {$SLICE_COUNT / 2}]
set central_width [expr {$core_width - $SLICE_COUNT * $slice_width}]
set central_x0 [expr {$core_x0 + $half * $slice_width}]
set central_x1 [expr {$central_x0 + $central_width}]
set slice_x0 {}
for {set c 0} {$c < $SLICE_COUNT} {incr c} {
    set x [expr {$core_x0 + $c * $slice_width}]
    if {$c >= $half} {
        incr x $central_width
    }
    lappend slice_x0 $x
}

# one placement region for each slice and one for the central region; the
# placement fills them
for {set c 0} {$c < $SLICE_COUNT} {incr c} {
    set region [odb::dbRegion_create $block slice_$c]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [lindex $slice_x0 $c] $core_y0 [expr {[lindex $slice_x0 $c] + $slice_width}] $core_y1
}
set region [odb::dbRegion_create $block central]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $central_x0 $core_y0 $central_x1 $core_y1

# banks
# Each bank stands at the side of its own slice away from its pins, so that
# the pins face that slice's selectors and registers and never the central
# region or a neighbour. At R0 the pins face west and the bank stands east.
set macro_master [$db findMaster $MACRO_MASTER]
set macro_width [$macro_master getWidth]
set macro_height [$macro_master getHeight]
set halo_x [dbu $MACRO_HALO_X]
set halo_y [dbu $MACRO_HALO_Y]
set m4_grid [$block findTrackGrid [$tech findLayer M4]]
lassign [$m4_grid getGridPatternY 0] m4_origin m4_count m4_step
set pin_offset {}
foreach mterm [$macro_master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
        continue
    }
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] eq "M4"} {
                set pin_offset [expr {([$box yMin] + [$box yMax]) / 2}]
                break
            }
        }
        break
    }
    if {$pin_offset ne ""} {
        break
    }
}
if {$pin_offset eq ""} {
    error "$MACRO_MASTER has no M4 signal pin"
}

# row nearest mid-height whose bank pins land on M4 tracks
set target_row [expr {($core_height - $macro_height) / 2 / $row_height}]
set macro_y ""
for {set k 0} {$k < 2 * $m4_step} {incr k} {
    foreach row [list [expr {$target_row + $k}] [expr {$target_row - $k}]] {
        set y [expr {$core_y0 + $row * $row_height}]
        if {($y + $pin_offset - $m4_origin) % $m4_step == 0} {
            set macro_y $y
            break
        }
    }
    if {$macro_y ne ""} {
        break
    }
}
if {$macro_y eq ""} {
    error "no row puts the bank pins on the M4 tracks"
}

# M7 strap centres as the grid stage puts them, with the first pair in the
# middle of the first pitch
set m7_grid [$block findTrackGrid [$tech findLayer M7]]
lassign [$m7_grid getGridPatternX 0] m7_origin m7_count m7_step
set m7_pitch [dbu $PDN_M7_STRAP_PITCH]
set m7_width [dbu $PDN_M7_STRAP_WIDTH]
set m7_gap [dbu $PDN_M7_STRAP_SPACING]
set m7_first [expr {$m7_origin + round(double($core_x0 + $m7_pitch / 2 - $m7_origin) / $m7_step) * $m7_step}]
set line_halo [dbu $PDN_BANK_HALO]
set strap_margin [expr {$m7_width / 2 + $m7_step}]

# A bank edge under an M7 strap would end an M6 line beneath it, and the V6
# there would be narrower than the strap, which the via rules refuse. Each
# bank therefore moves by whole sites, west first, until both its edges
# are clear of every strap.
proc bank_clear {x} {
    global m7_first m7_pitch m7_width m7_gap line_halo macro_width strap_margin
    foreach edge [list [expr {$x - $line_halo}] [expr {$x + $macro_width + $line_halo}]] {
        foreach first [list $m7_first [expr {$m7_first + $m7_width + $m7_gap}]] {
            set phase [expr {($edge - $first) % $m7_pitch}]
            if {$phase < $strap_margin || $m7_pitch - $phase < $strap_margin} {
                return 0
            }
        }
    }
    return 1
}

set macro_report {}
foreach entry $macros {
    lassign $entry c inst
    if {$MACRO_ORIENTATION in {R0 MX}} {
        set x1 [expr {[lindex $slice_x0 $c] + $slice_width - $halo_x - $macro_width}]
        set x [expr {$core_x0 + ($x1 - $core_x0) / $site_width * $site_width}]
        set shifts {-1 1}
    } else {
        set x1 [expr {[lindex $slice_x0 $c] + $halo_x}]
        set x [expr {$core_x0 + ($x1 - $core_x0 + $site_width - 1) / $site_width * $site_width}]
        set shifts {1 -1}
    }
    set placed ""
    for {set k 0} {$k * $site_width < $m7_pitch && $placed eq ""} {incr k} {
        foreach shift $shifts {
            set candidate [expr {$x + $shift * $k * $site_width}]
            set inside [expr {$candidate - $halo_x >= [lindex $slice_x0 $c] && $candidate + $macro_width + $halo_x <= [lindex $slice_x0 $c] + $slice_width}]
            if {$inside && [bank_clear $candidate]} {
                set placed $candidate
                break
            }
        }
    }
    if {$placed eq ""} {
        error "slice $c has no bank place clear of the M7 straps"
    }
    set x $placed
    if {$x - $halo_x < [lindex $slice_x0 $c] || $x + $macro_width + $halo_x > [lindex $slice_x0 $c] + $slice_width} {
        error "slice $c is [um $slice_width] um wide, too narrow for its bank and halo"
    }
    place_macro -macro_name [$inst getName] -location [list [um $x] [um $macro_y]] \
        -orientation $MACRO_ORIENTATION -exact
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $halo_x $halo_y $halo_x $halo_y
    lappend macro_report [format "  slice %d  %-40s %9.3f %8.3f  %s" $c [$inst getName] [um $x] [um $macro_y] $MACRO_ORIENTATION]
}

# taps, with the rows cut around the bank halos
tapcell -distance $TAP_DISTANCE -tapcell_master $TAP_CELL_NAME -endcap_master $TAP_CELL_NAME \
    -halo_width_x $MACRO_HALO_X -halo_width_y $MACRO_HALO_Y

# pins
set edge_margin [dbu $IO_EDGE_MARGIN]

proc track_positions {layer_name} {
    set layer [$::tech findLayer $layer_name]
    set grid [$::block findTrackGrid $layer]
    if {[$layer getDirection] eq "VERTICAL"} {
        return [lsort -integer -unique [$grid getGridX]]
    }
    return [lsort -integer -unique [$grid getGridY]]
}

foreach layer [concat $IO_PLACER_V $IO_PLACER_H] {
    set tracks($layer) [track_positions $layer]
    set step [expr {[lindex $tracks($layer) 1] - [lindex $tracks($layer) 0]}]
    set track_step($layer) $step
}

# nearest free track, IO_MIN_TRACKS apart from the pins already on its layer
proc free_track {layer position} {
    set positions $::tracks($layer)
    set index [lsearch -sorted -integer -bisect $positions $position]
    for {set k 0} {$k < 64} {incr k} {
        foreach candidate [list [expr {$index + $k}] [expr {$index + 1 - $k}]] {
            if {$candidate < 0 || $candidate >= [llength $positions]} {
                continue
            }
            set clear 1
            for {set near [expr {$candidate - $::IO_MIN_TRACKS + 1}]} {$near < $candidate + $::IO_MIN_TRACKS} {incr near} {
                if {[info exists ::used_track($layer,$near)]} {
                    set clear 0
                    break
                }
            }
            if {$clear} {
                set ::used_track($layer,$candidate) 1
                return [lindex $positions $candidate]
            }
        }
    }
    error "no free $layer track near [um $position] um"
}

# spread pins evenly over lo..hi of an edge, alternating the given layers
proc place_edge_pins {names edge lo hi layers} {
    set count [llength $names]
    if {$count == 0} {
        return
    }
    set pitch [expr {double($hi - $lo) / $count}]
    set least [expr {[llength $layers] > 1 ? $pitch * [llength $layers] : $pitch}]
    foreach layer $layers {
        if {$least < $::IO_MIN_TRACKS * $::track_step($layer)} {
            error "$count pins on [um [expr {$hi - $lo}]] um of the $edge edge leave [um $least] um a pin on $layer"
        }
    }
    set index 0
    foreach name $names {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set position [free_track $layer [expr {round($lo + ($index + 0.5) * $pitch)}]]
        switch $edge {
            north {set location [list [um $position] [um $::die_height]]}
            south {set location [list [um $position] 0]}
            west {set location [list 0 [um $position]]}
            east {set location [list [um $::die_width] [um $position]]}
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
    lappend ::pin_report [format "  %-6s %4d pins  %9.3f to %9.3f um  %5.3f um apart  %s" \
        $edge $count [um $lo] [um $hi] [um [expr {round($pitch)}]] $layers]
}

# ports by edge, with the bits of each byte column together
set north_kinds {enq_data enq_mask}
set south_kinds {fwd_data fwd_hit ld_mask drn_mask drn_data}
set slice_keys [lrepeat $SLICE_COUNT {}]
foreach side {north south} {
    set slice_pins($side) [lrepeat $SLICE_COUNT {}]
}
set central(north) {}
set central(south) {}
set west_core {}
set west_register {}
set east_in {}
set east_out {}
set unplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[regexp {^(enq_data|fwd_data|drn_data)\[(\d+)\]$} $name -> kind bit]} {
        set byte [expr {$bit / 8}]
        set bit [expr {$bit % 8}]
    } elseif {[regexp {^(enq_mask|fwd_hit|ld_mask|drn_mask)\[(\d+)\]$} $name -> kind byte]} {
        set bit 0
    } else {
        set kind ""
    }
    if {$kind ne ""} {
        set side [expr {$kind in $north_kinds ? "north" : "south"}]
        set order [lsearch [set ${side}_kinds] $kind]
        set c [expr {$byte / 8}]
        if {$c >= $SLICE_COUNT} {
            lappend unplaced $name
            continue
        }
        set pins [lindex $slice_pins($side) $c]
        lappend pins [list [format "%04d %d %02d" $byte $order $bit] $name]
        lset slice_pins($side) $c $pins
    } elseif {$name eq "clk"} {
        continue
    } elseif {[regexp {^enq_} $name]} {
        lappend central(north) $name
    } elseif {[regexp {^(ld_|drn_|fwd_)} $name]} {
        lappend central(south) $name
    } elseif {[regexp {^(cmt_|rcv_|rst_n$)} $name]} {
        lappend west_core $name
    } elseif {[regexp {^apb_} $name]} {
        lappend west_register $name
    } elseif {[regexp "^($SCAN_ENABLE\$|$SCAN_IN\\\[)" $name]} {
        lappend east_in $name
    } elseif {[regexp "^$SCAN_OUT\\\[" $name]} {
        lappend east_out $name
    } else {
        lappend unplaced $name
    }
}
if {[llength $unplaced]} {
    error "ports with no edge: $unplaced"
}
if {[$block findBTerm clk] eq "NULL"} {
    error "no clk port"
}

set pin_report {}
for {set c 0} {$c < $SLICE_COUNT} {incr c} {
    set lo [expr {[lindex $slice_x0 $c] + $edge_margin}]
    set hi [expr {[lindex $slice_x0 $c] + $slice_width - $edge_margin}]
    foreach side {north south} {
        set names [lmap entry [lsort -index 0 [lindex $slice_pins($side) $c]] {lindex $entry 1}]
        place_edge_pins $names $side $lo $hi $IO_PLACER_V
    }
}

# clk at the centre of the north edge, the other central pins either side
set centre [expr {$die_width / 2}]
place_pin -pin_name clk -layer [lindex $IO_PLACER_V end] \
    -location [list [um [free_track [lindex $IO_PLACER_V end] $centre]] [um $die_height]] -force_to_die_boundary
set clk_gap [dbu 1.0]
set names [lsort -dictionary $central(north)]
set split [expr {[llength $names] / 2}]
place_edge_pins [lrange $names 0 [expr {$split - 1}]] north [expr {$central_x0 + $edge_margin}] [expr {$centre - $clk_gap}] $IO_PLACER_V
place_edge_pins [lrange $names $split end] north [expr {$centre + $clk_gap}] [expr {$central_x1 - $edge_margin}] $IO_PLACER_V
place_edge_pins [lsort -dictionary $central(south)] south [expr {$central_x0 + $edge_margin}] [expr {$central_x1 - $edge_margin}] $IO_PLACER_V

# west edge, core-clock control above the register port
set middle [expr {($core_y0 + $core_y1) / 2}]
place_edge_pins [lreverse [lsort -dictionary $west_core]] west [expr {$middle + $edge_margin}] [expr {$core_y1 - $edge_margin}] $IO_PLACER_H
place_edge_pins [lreverse [lsort -dictionary $west_register]] west [expr {$core_y0 + $edge_margin}] [expr {$middle - $edge_margin}] $IO_PLACER_H

# scan on the east edge, clear of the last bank's M4 obstruction
set band_y0 [expr {$macro_y - $halo_y}]
set band_y1 [expr {$macro_y + $macro_height + $halo_y}]
place_edge_pins [lreverse [lsort -dictionary $east_in]] east [expr {$band_y1 + $edge_margin}] [expr {$core_y1 - $edge_margin}] $IO_PLACER_H
place_edge_pins [lreverse [lsort -dictionary $east_out]] east [expr {$core_y0 + $edge_margin}] [expr {$band_y0 - $edge_margin}] $IO_PLACER_H

# results
write_db $PNR_DIR/1_floorplan.odb
write_def $PNR_DIR/1_floorplan.def

set taps 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        incr taps
    }
}
set report [open $REPORTS_DIR/1_floorplan.rpt w]
puts $report "floorplan of $DESIGN_NAME"
puts $report [format "cell area          %10.1f um2" $cell_area]
puts $report [format "macro area         %10.1f um2 (%d banks)" $macro_area [llength $macros]]
puts $report [format "core               %10.3f x %.3f um (%d rows of %d sites)" [um $core_width] [um $core_height] $rows $sites]
puts $report [format "die                %10.3f x %.3f um" [um $die_width] [um $die_height]]
puts $report [format "aspect ratio       %10.2f" [expr {double($core_width) / $core_height}]]
puts $report [format "utilization        %10.2f %% of the core by cells and macros" $utilization]
puts $report [format "slice width        %10.3f um (%.1f %% of cell and macro area in slices)" [um $slice_width] [expr {100 * $slice_share}]]
puts $report [format "central region     %10.3f um, %.3f to %.3f" [um $central_width] [um $central_x0] [um $central_x1]]
puts $report [format "tap cells          %10d" $taps]
puts $report "banks (slice, instance, x, y, orientation)"
puts $report [join $macro_report \n]
puts $report "pins"
puts $report [join $pin_report \n]
close $report
set report [open $REPORTS_DIR/1_floorplan.rpt r]
puts [read $report]
close $report
