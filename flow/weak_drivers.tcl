# ------------------------------------------------------------------
# weak_drivers.tcl     buffers beside weak drivers of long nets
# ------------------------------------------------------------------

# repair_timing buffers a net only when it has two loads or more, and
# the kit has a single size of most complex gates (o21ai, a221oi), so
# neither buffering nor sizing mends such a gate that drives one far
# load. In run 039 these stood on every failing path after the tree:
# an sg13g2_o21ai_1 drove 720 um alone at 2.47 ns of slew, under the
# library's 2.51 ns limit, and repair_timing stayed at -1.68 ns for
# 500 moves. With buffers on one-load nets alone (run 041), the worst
# path after global-route repair ran through an sg13g2_a221oi_1 of the
# ACS recursion with two loads at 1.77 ns of slew (1.49 ns of delay,
# -0.798 ns), which repair_timing had not buffered either. So each
# output pin within weak_slack of failing setup whose slew passes
# weak_slew, and whose net reaches no port, gets a buffer at the
# driver that takes all its loads and that repair_timing can size.
# Pins are taken by their own slack: a list of the worst path to each
# failing endpoint, tried first in run 040, did not reach such a gate.
set weak_slack  0.3
set weak_slew   0.8
set weak_buffer sg13g2_buf_8

proc buffer_weak_drivers {stage} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]

    set drivers {}
    foreach pin [get_pins -of_objects [get_cells *] -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {![string is double -strict $slack] || $slack >= $::weak_slack} continue
        if {[get_property $pin slew_max] < $::weak_slew} continue
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isDoNotTouch] || [[$iterm getInst] isDoNotTouch]} continue
        if {[llength [$net getBTerms]] > 0} continue
        lappend drivers [list $pin $iterm]
    }

    set count 0
    foreach driver $drivers {
        lassign $driver pin iterm
        lassign [[$iterm getInst] getLocation] x y
        set sta_net [get_nets -of_objects $pin]
        if {[llength $sta_net] != 1} {
            puts "Error: no single net on weak driver [get_full_name $pin]"
            exit 1
        }
        insert_buffer -buffer_cell $::weak_buffer -net $sta_net \
            -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
            -buffer_name weak_drive_${stage}_$count -net_name weak_drive_${stage}_${count}_net
        incr count
    }
    note "weak drivers $stage: $count buffers, slack under $::weak_slack ns, slew over $::weak_slew ns"
    return $count
}
