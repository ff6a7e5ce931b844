source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] report.tcl]
read_db $PNR_DIR/3_scan_swap.odb
source [file join [file dirname [info script]] timing.tcl]

# unclocked registers and untimed ends stop the flow
with_output_to_variable gaps {check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay}
if {[string trim $gaps] ne ""} {
    puts $gaps
    error "the constraints leave ends untimed"
}

# first pass in the regions
# Each cell joins the region of its slice, or of the central region, by its
# name, else by the port it serves, else by the most of its neighbours. The
# regions hold the buses of each slice within its column, and are dropped
# for a second, timed pass that starts from there.
set block [ord::get_db_block]
set region_of [dict create]
foreach region [$block getRegions] {
    dict set region_of [$region getName] $region
}

proc region_at {x} {
    foreach region [dict values $::region_of] {
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x < [$box xMax]} {
                return [$region getName]
            }
        }
    }
    return central
}

set label [dict create]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > $REGION_FANOUT} {
        continue
    }
    set box [$bterm getBBox]
    set name [region_at [expr {([$box xMin] + [$box xMax]) / 2}]]
    foreach iterm [$net getITerms] {
        dict set label [[$iterm getInst] getId] $name
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp $SLICE_PATTERN $name -> index] && [dict exists $region_of slice_[scan $index %d]]} {
        dict set label [$inst getId] slice_[scan $index %d]
    } elseif {[regexp "^($CENTRAL_MODULES)\\." $name]} {
        dict set label [$inst getId] central
    }
}

proc vote {inst fanout} {
    set votes [dict create]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > $fanout} {
            continue
        }
        foreach other [$net getITerms] {
            set id [[$other getInst] getId]
            if {[dict exists $::label $id]} {
                dict incr votes [dict get $::label $id]
            }
        }
    }
    set best ""
    set most 0
    dict for {name count} $votes {
        if {$count > $most} {
            set best $name
            set most $count
        }
    }
    return $best
}

# bank clock gates beside their pins, where the settings gate the banks
if {[info exists BANK_CLOCK_GATES] && $BANK_CLOCK_GATES} {
    source [file join [file dirname [info script]] bank_gates.tcl]
    set report [open $REPORTS_DIR/4_bank_gates.rpt w]
    puts $report "bank clock gates, held west of each halo in the row of their pin"
    puts $report [join [place_bank_gates] \n]
    close $report
}

set movable [lmap inst [$block getInsts] {expr {[$inst isFixed] || [[$inst getMaster] isBlock] ? [continue] : $inst}}]
for {set pass 0} {$pass < 20} {incr pass} {
    set found {}
    foreach inst $movable {
        if {![dict exists $label [$inst getId]]} {
            set name [vote $inst $REGION_FANOUT]
            if {$name ne ""} {
                lappend found [$inst getId] $name
            }
        }
    }
    if {![llength $found]} {
        break
    }
    foreach {id name} $found {
        dict set label $id $name
    }
}
foreach inst $movable {
    if {![dict exists $label [$inst getId]]} {
        set name [vote $inst 1000000]
        dict set label [$inst getId] [expr {$name eq "" ? "central" : $name}]
    }
    [dict get $region_of [dict get $label [$inst getId]]] addInst $inst
}
set members [dict create]
dict for {id name} $label {
    dict incr members $name
}
puts "region members: $members"

global_placement -density $PLACE_DENSITY
set columns [dict create]
foreach region [$block getRegions] {
    if {[regexp {^slice_(\d+)$} [$region getName] -> index]} {
        set box [lindex [$region getBoundaries] 0]
        dict set columns $index [list [$box xMin] [$box xMax]]
    }
    odb::dbRegion_destroy $region
}

# second pass, timed, from the first
set options [list -incremental -density $PLACE_DENSITY]
if {$GPL_TIMING_DRIVEN} {
    lappend options -timing_driven
}
global_placement {*}$options

# slice registers back towards their columns
# Where the settings ask for it, a register of a slice whose centre the
# timed pass took more than half a column out of its column is moved back to
# that distance, so that no slice register lies beyond the middle of the
# next column. The cells it drives stay where the timed pass put them.
if {[info exists PLACE_HOLD_SLICE_REGISTERS] && $PLACE_HOLD_SLICE_REGISTERS} {
    set held {}
    foreach inst [$block getInsts] {
        if {![regexp $SLICE_PATTERN [$inst getName] -> index] || [$inst findITerm SI] eq "NULL" || [$inst isFixed]} {
            continue
        }
        lassign [dict get $columns [scan $index %d]] left right
        set reach [expr {($right - $left) / 2}]
        set half [expr {[[$inst getMaster] getWidth] / 2}]
        lassign [$inst getLocation] x y
        set inside [expr {min(max($x + $half, $left - $reach), $right + $reach) - $half}]
        if {$inside != $x} {
            $inst setLocation $inside $y
            lappend held [format "%s from x %.3f to %.3f um" [string map {\\ {}} [$inst getName]] \
                [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($inside) / [$block getDbUnitsPerMicron]}]]
        }
    }
    puts "slice registers moved back towards their columns: [llength $held]"
    foreach line $held {
        puts "  $line"
    }
}

write_db $PNR_DIR/4_place.odb
stage_report 4_place 1
