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

# Worst and total slack of setup and hold at each loaded corner.
proc timing_report {stage} {
    foreach corner $::corners {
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

# ------------------------------------------------------------------
# Chains of repair buffers
# ------------------------------------------------------------------

# repair_timing's rebuffering can leave a chain of buffers, each
# driving only the next, on a critical path. In run 031 the placement
# stage left twelve rebuffer cells (sg13g2_buf_2, about 5 fF each) in
# series in lane 1's accumulate loop, 1.25 ns of pure delay on the
# worst path of the layout (mac_lane_1.e5_result[1] to e5_result[5],
# -0.164 ns extracted), and no later repair took them out; the timing
# ECO grew two more such chains to 11 and 9. Taking the 19 chain
# members off run 031's tree database took setup at the slow corner
# from -0.067 to -0.006 ns before any repair.
#
# A chain is a run of buffers, each with its output on exactly one
# load, which is the next buffer. Of chains of min_length or more,
# the members that setup repair made (named rebuffer*) are removed;
# port, wire and macro-crossing buffers stay. remove_buffers with no
# argument would strip every buffer, clock tree included, so it is
# called only with names.
proc chain_next_buffer {inst} {
    set net NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
        }
    }
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return ""
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[lindex $loads 0] getMaster] getName]]} {
        return [lindex $loads 0]
    }
    return ""
}

proc buffer_chain_members {min_length} {
    set buffers {}
    array set has_previous {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
        lappend buffers $inst
        set next [chain_next_buffer $inst]
        if {$next ne ""} {
            set has_previous([$next getName]) 1
        }
    }
    set members {}
    set longest 0
    foreach inst $buffers {
        if {[info exists has_previous([$inst getName])]} continue
        set chain [list $inst]
        set current $inst
        while {[set next [chain_next_buffer $current]] ne ""} {
            lappend chain $next
            set current $next
            if {[llength $chain] > 1000} {
                puts "Error: buffer chain from [$inst getName] does not end"
                exit 1
            }
        }
        set longest [expr {max($longest, [llength $chain])}]
        if {[llength $chain] < $min_length} continue
        foreach member $chain {
            if {[string match rebuffer* [$member getName]]} {
                lappend members [$member getName]
            }
        }
    }
    set ::buffer_chain_longest $longest
    return $members
}

# Removes the chains' repair buffers and notes how many; returns the
# count. The caller repairs setup again afterwards.
proc remove_buffer_chains {stage} {
    set names [buffer_chain_members 3]
    note [format "buffer chains %-10s longest %d, rebuffer cells in chains of 3 or more: %d" \
        $stage $::buffer_chain_longest [llength $names]]
    if {[llength $names] > 0} {
        remove_buffers {*}$names
        set left [llength [buffer_chain_members 3]]
        if {$left > 0} {
            puts "Error: $left rebuffer cells still in chains after remove_buffers"
            exit 1
        }
    }
    return [llength $names]
}

# Setup repair with the chains taken out. Each stage used to repair,
# remove the chains, repair again and remove the chains that the second
# repair grew, which left the stage unrepaired when the second removal
# found any: run 033 read -0.441 ns after the tree, with 38 rebuffer
# cells removed after its last repair, against -0.006 ns in run 032,
# whose second removal found none. Here the third repair runs with
# -skip_buffering (sizing, pin swaps and cloning only), which adds no
# buffer and so grows no chain, and the last count is only noted.
# estimate is the command that times the nets again after a removal
# (empty where the extraction must stay, as in the timing ECO).
proc repair_setup_without_chains {stage estimate args} {
    repair_timing -setup {*}$args
    for {set round 2} {$round <= 3} {incr round} {
        if {[remove_buffer_chains $stage] == 0} {
            return
        }
        if {$estimate ne ""} {
            {*}$estimate
        }
        if {$round == 3 && "-skip_buffering" ni $args} {
            repair_timing -setup {*}$args -skip_buffering
        } else {
            repair_timing -setup {*}$args
        }
    }
    set left [llength [buffer_chain_members 3]]
    note [format "buffer chains %-10s after the last repair, rebuffer cells in chains of 3 or more: %d" $stage $left]
}
