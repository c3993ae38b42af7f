# ------------------------------------------------------------------
# scan_shift_sim.tcl     stitched netlist for the scan shift simulation
# ------------------------------------------------------------------

read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# ------------------------------------------------------------------
# Cut chain for the bad case
# ------------------------------------------------------------------

# The chain is followed from its scan_in port, SI to Q, and the SI of
# its middle flop is left open.
if {[info exists ::env(SCAN_CUT_CHAIN)]} {
    set chain $::env(SCAN_CUT_CHAIN)
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    set flops {}
    while {$net ne "NULL"} {
        set next {}
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend next $iterm
            }
        }
        if {[llength $next] != 1} break
        set shift_pin [lindex $next 0]
        lappend flops $shift_pin
        set net [[[$shift_pin getInst] findITerm Q] getNet]
    }
    if {[llength $flops] < 2} {
        puts "Error: chain $chain could not be followed from scan_in\[$chain\]"
        exit 1
    }
    set shift_pin [lindex $flops [expr {[llength $flops] / 2}]]
    puts "cut: chain $chain at [[$shift_pin getInst] getName]/SCD, flop [expr {[llength $flops] / 2}] of [llength $flops]"
    $shift_pin disconnect
}

write_verilog $::env(SCAN_NETLIST)
