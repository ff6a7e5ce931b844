# commands of the router's own that the top-level trial calls, kept apart
# from pnr_hooks.tcl so that the layout and views stamps stay as they are

# gcell edges with more wires than free tracks, read from global_route's
# messages; an edge over the adjusted capacity alone still has free tracks
proc route_overflow {output} {
    set edges 0
    foreach line [split $output \n] {
        if {[regexp {gcell edges exceed the adjusted capacity by \d+ tracks; all have free tracks} $line]} {
            continue
        } elseif {[regexp {and (\d+) have more wires than free tracks} $line -> count]} {
            incr edges $count
        } elseif {[regexp {(\d+) gcell edges have more wires than free tracks} $line -> count]} {
            incr edges $count
        } elseif {[regexp {free tracks|[Oo]verflow} $line]} {
            error "congestion message not understood: $line"
        }
    }
    return $edges
}

# opens, dead ends, rings and joints of the routed wiring
proc wiring_faults {} {
    return [check_wiring]
}
