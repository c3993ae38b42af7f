# ------------------------------------------------------------------
# common.tcl     procedures shared by the flow stages
# ------------------------------------------------------------------

# Sourced by load.tcl, so every stage that reads a database has them.

# A line for the log and, where the stage has opened one as ::report,
# for its report.
proc note {text} {
    puts $text
    if {[info exists ::report]} {
        puts $::report $text
        flush $::report
    }
}

# Worst and total slack of setup and hold at both corners.
proc timing_report {stage} {
    foreach corner {slow fast} {
        note [format "timing %-10s %-4s setup wns %7.3f tns %10.3f  hold wns %7.3f tns %10.3f" \
            $stage $corner \
            [sta::worst_slack -max -scene $corner] \
            [sta::total_negative_slack -max -scene $corner] \
            [sta::worst_slack -min -scene $corner] \
            [sta::total_negative_slack -min -scene $corner]]
    }
}

# Supply pins of new cells join their nets. Kept spare and tie cells
# are released for the connection only.
proc connect_supplies {} {
    set kept {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst isDoNotTouch]} {
            lappend kept $inst
            $inst setDoNotTouch 0
        }
    }
    global_connect
    foreach inst $kept {
        $inst setDoNotTouch 1
    }
}

# Hold repair. The kept respin nets (the saturation events) also feed
# scan inputs, whose hold the resizer can mend only with the nets
# released; left kept, mac1_saturated held a scan input 0.104 ns short
# at the fast corner after the tree. A hold buffer goes between a net
# and the loads that it delays, so each kept net keeps its name and its
# driver, which is checked before it is kept again.
proc driver_inst {net} {
    set output [$net getFirstOutput]
    if {$output eq "NULL"} {
        return NULL
    }
    return [$output getInst]
}

proc repair_hold {margin} {
    set released {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isDoNotTouch] && [$net getSigType] eq "SIGNAL"} {
            $net setDoNotTouch 0
            lappend released [list $net [$net getName] [driver_inst $net]]
        }
    }
    repair_timing -hold -hold_margin $margin -verbose
    foreach entry $released {
        lassign $entry net name driver
        if {[$net getName] ne $name || [driver_inst $net] ne $driver} {
            puts "Error: kept net $name lost its name or driver in hold repair"
            exit 1
        }
        $net setDoNotTouch 1
    }
    note "hold repair: [llength $released] kept nets released, each still on its driver"
}
