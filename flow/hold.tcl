# data pins whose hold slack lies under a margin, with that slack
proc hold_misses {margin} {
    set found {}
    foreach pin [all_registers -data_pins] {
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack < $margin} {
            lappend found [list $pin $slack]
        }
    }
    return $found
}

# A few hold misses each get delay cells in front of their own pin, which
# leaves the ends that meet hold as they are; the whole repair would pad
# every narrow end as well. Many misses go to the repair all the same.
# Returns the cells added, or -1 where the repair ran.
proc mend_hold {margin limit rounds cells} {
    set misses [hold_misses $margin]
    if {[llength $misses] > $limit} {
        unset_dont_use $::HOLD_DELAY_CELLS
        repair_timing -hold -hold_margin $margin
        set_dont_use $::HOLD_DELAY_CELLS
        return -1
    }
    set added 0
    for {set round 0} {$round < $rounds && [llength $misses]} {incr round} {
        foreach entry $misses {
            lassign $entry pin slack
            foreach {reach cell} $cells {
                if {$margin - $slack <= $reach} {
                    break
                }
            }
            insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name hold_delay -net_name hold_delay_net
            incr added
        }
        set misses [hold_misses $margin]
    }
    return $added
}
