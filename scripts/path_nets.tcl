# ------------------------------------------------------------------
# path_nets.tcl     drivers, nets and wire span of a path
# ------------------------------------------------------------------

# Database net of a pin or port. It is taken from the pin, because
# findNet by name misses bus nets, whose names hold escaped brackets.
proc db_net {pin} {
    if {[$pin is_top_level_port]} {
        return [[[ord::get_db_block] findBTerm [get_full_name $pin]] getNet]
    }
    return [[sta::sta_to_db_pin $pin] getNet]
}

# Half-perimeter of a net's pins and ports, in database units
proc net_span {net} {
    if {$net eq "NULL"} {
        return 0
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [[$iterm getInst] getLocation] x y
        }
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] < 2} {
        return 0
    }
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# The startpoint of a path and every cell output after it, so that a
# path has one stage fewer than it has drivers
proc path_drivers {end} {
    set drivers {}
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[llength $drivers] == 0
            || (![$pin is_top_level_port] && [get_property $pin direction] eq "output")} {
            lappend drivers $pin
        }
    }
    return $drivers
}

# Summed half-perimeter of the nets that the drivers drive, in
# database units
proc path_span {drivers} {
    set nets {}
    set length 0
    foreach pin $drivers {
        set net [db_net $pin]
        if {$net eq "NULL" || $net in $nets} continue
        lappend nets $net
        incr length [net_span $net]
    }
    return $length
}
