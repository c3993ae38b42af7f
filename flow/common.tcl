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
