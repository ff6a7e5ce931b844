source [file join [file dirname [info script]] load.tcl]
set A1_START $::env(A1_START)
set A1_PATCH $::env(A1_PATCH)
read_db $A1_START

set block [ord::get_db_block]

# every cell's master and place at the start, fill included
proc cell_state {} {
    set state [dict create]
    foreach inst [$::block getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $state
}
set start_state [cell_state]

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "a1: no cell $name"
    }
    return $inst
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "a1: no net $name"
    }
    return $net
}

# reconnections of the patch; a spare input leaves its tie net
# Spare cells and tie nets are held from repair, which also bars their
# connections, so the hold is lifted for the edit and put back after it.
proc held_edit {inst iterm body} {
    set held {}
    foreach object [list $inst [$iterm getNet]] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    uplevel 1 $body
    foreach object $held {
        $object setDoNotTouch 1
    }
}

proc a1_connect {inst_name pin net_name} {
    set inst [find_inst $inst_name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "a1: $inst_name has no pin $pin"
    }
    set net [find_net $net_name]
    held_edit $inst $iterm {
        $iterm disconnect
    }
    held_edit $inst $iterm {
        $iterm connect $net
    }
}

proc a1_release {inst_name pin} {
    set inst [find_inst $inst_name]
    set iterm [$inst findITerm $pin]
    held_edit $inst $iterm {
        $iterm disconnect
    }
}

proc a1_new_net {name} {
    if {[$::block findNet $name] ne "NULL"} {
        error "a1: net $name is there already"
    }
    odb::dbNet_create $::block $name
}

# wire of each net that the patch touches, as A0 routed it
proc wire_um {net} {
    set wire [$net getWire]
    expr {$wire eq "NULL" ? 0.0 : double([$wire getLength]) / [$::block getDbUnitsPerMicron]}
}

source $A1_PATCH

set lengths_file [open $PNR_DIR/a1_wire_start.txt w]
foreach name $a1_touched {
    set net [$block findNet $name]
    puts $lengths_file "$name [expr {$net eq "NULL" ? 0.0 : [wire_um $net]}]"
}
close $lengths_file

# metal only: the same cells, masters and places as at the start
set end_state [cell_state]
if {[dict size $end_state] != [dict size $start_state]} {
    error "a1: the patch changed the cell count from [dict size $start_state] to [dict size $end_state]"
}
dict for {name state} $start_state {
    if {![dict exists $end_state $name] || [dict get $end_state $name] ne $state} {
        error "a1: the patch changed cell $name"
    }
}

write_db $PNR_DIR/a1_patch.odb
write_verilog -remove_cells $FILL_CELLS $PNR_DIR/a1_patch.v
set nets_file [open $PNR_DIR/a1_nets.txt w]
puts $nets_file [join $a1_touched \n]
close $nets_file
puts "a1 patch: [dict size $end_state] cells, none added, removed, moved or resized; [llength $a1_touched] nets touched"
