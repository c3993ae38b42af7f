# ------------------------------------------------------------------
# post_cts.tcl     constraints on the built tree, timing repair
# ------------------------------------------------------------------

# Port budgets count from the mean arrival at the registers, which is
# known only once the tree is built. The constraints are read in a
# session of their own because OpenSTA crashes when set_load reaches
# the supply ports after the timing graph has been built.
set ::clock_tree_built 1
set input_db $::env(BUILD_DIR)/cts_tree.odb
source $::env(PROJECT_DIR)/flow/load.tcl

set block [ord::get_db_block]

# The platform's list of cells that repair must not use
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_buf_1}

set report [open [file join $::env(BUILD_DIR) reports cts.txt] a]

estimate_parasitics -placement

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

set sram_input_pins {}
foreach macro [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] {
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[string match *CLK* [get_name $pin]]} continue
        lappend sram_input_pins $pin
    }
}

proc hold_at_srams {stage} {
    foreach corner {slow fast} {
        sta::redirect_string_begin
        report_checks -path_delay min -scenes $corner -to $::sram_input_pins \
            -format end -group_path_count 100000 -endpoint_path_count 1
        set lines [split [sta::redirect_string_end] \n]
        set worst 1e9
        set failing 0
        set checked 0
        foreach line $lines {
            if {[regexp {^\S+/\S+ \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> slack state]} {
                incr checked
                set worst [expr {min($worst, $slack)}]
                if {$state eq "VIOLATED"} {
                    incr failing
                }
            }
        }
        note [format "hold %-10s %-4s SRAM inputs %4d  worst %7.3f ns  violated %4d" \
            $stage $corner $checked $worst $failing]
    }
}

proc clock_report {stage} {
    foreach corner {slow fast} {
        foreach clock {core_clk host_clk} {
            sta::redirect_string_begin
            report_clock_latency -scenes $corner -clocks $clock
            set text [sta::redirect_string_end]
            set latency {}
            set skew {}
            foreach line [split $text \n] {
                if {[regexp {^\s+([0-9.]+)\s+([0-9.]+) latency} $line -> low high] && $latency eq ""} {
                    set latency [list $low $high]
                }
                if {[regexp {^\s+([0-9.]+) skew} $line -> value] && $skew eq ""} {
                    set skew $value
                }
            }
            note [format "clock %-10s %-4s %-8s insertion %s to %s ns  skew %s ns" \
                $stage $corner $clock {*}$latency $skew]
        }
    }
}

clock_report tree
timing_report tree
hold_at_srams tree

# ------------------------------------------------------------------
# Timing repair at both corners
# ------------------------------------------------------------------

set before_repair {}
foreach inst [$block getInsts] {
    dict set before_repair [$inst getName] 1
}

# Setup effort can be cut back from the command line while the placed
# design is still far from closing.
set setup_args {-repair_tns 100}
if {[info exists ::env(CTS_SETUP_ARGS)]} {
    set setup_args $::env(CTS_SETUP_ARGS)
}
repair_setup_without_chains tree {estimate_parasitics -placement} -setup_margin 0.0 {*}$setup_args -verbose

set before_hold {}
foreach inst [$block getInsts] {
    dict set before_hold [$inst getName] 1
}

# A margin of 30 ps covers the gap between the estimate and extracted
# parasitics at the fast corner.
repair_hold 0.03

# ------------------------------------------------------------------
# Inserted cells
# ------------------------------------------------------------------

set hold_cells {}
set setup_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_repair $name]} continue
    set master [[$inst getMaster] getName]
    if {[dict exists $before_hold $name]} {
        dict incr setup_cells $master
    } else {
        dict incr hold_cells $master
    }
}
set hold_total 0
dict for {master count} $hold_cells {
    incr hold_total $count
    note [format "hold cells %-22s %5d" $master $count]
}

# Hold cells in front of the SRAMs, found by walking back from each
# macro input through the cells that hold repair added
proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

set sram_hold_cells {}
set sram_hold_pins 0
foreach pin $sram_input_pins {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set delayed 0
    while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
        set inst [[$net getFirstOutput] getInst]
        if {[dict exists $before_hold [$inst getName]]} break
        dict set sram_hold_cells [$inst getName] 1
        set delayed 1
        set net [input_net $inst]
    }
    incr sram_hold_pins $delayed
}
note "hold cells total $hold_total, of which [dict size $sram_hold_cells] delay $sram_hold_pins SRAM input pins"
set setup_total 0
dict for {master count} $setup_cells {
    incr setup_total $count
}
note "setup repair added $setup_total cells"

# ------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------

detailed_placement
check_placement -verbose

estimate_parasitics -placement
clock_report repaired
timing_report repaired
hold_at_srams repaired

# ------------------------------------------------------------------
# Supplies of the new cells
# ------------------------------------------------------------------

connect_supplies

close $report
write_db $::env(BUILD_DIR)/cts.odb
