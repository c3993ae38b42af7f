# ------------------------------------------------------------------
# scan_shift_sim.tcl     stitched netlist for the scan shift simulation
# ------------------------------------------------------------------

read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# ------------------------------------------------------------------
# Cut chain for the bad case
# ------------------------------------------------------------------

# The chain is followed from its scan_in port, SI to Q, and the SI of
# its middle flop is left open. On a routed database the port buffers
# and the hold cells of repair stand in the chain, so the scan inputs
# are searched through buffers and delay cells, up to four deep.
proc scan_inputs {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend found $iterm
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$depth > 0 && ([string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master])} {
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL"} {
                lappend found {*}[scan_inputs $output [expr {$depth - 1}]]
            }
        }
    }
    return $found
}

if {[info exists ::env(SCAN_CUT_CHAIN)]} {
    set chain $::env(SCAN_CUT_CHAIN)
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    set flops {}
    while {$net ne "NULL"} {
        set next [scan_inputs $net 4]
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
