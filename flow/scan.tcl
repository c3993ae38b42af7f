# ------------------------------------------------------------------
# scan.tcl     scan chains stitched by clock and placement
# ------------------------------------------------------------------

# Run on its own, the stage reads the placed database. Sourced after
# global placement, it stitches the design that is already loaded.
set standalone [expr {[ord::get_db_block] eq "NULL"}]
if {$standalone} {
    set input_db $::env(BUILD_DIR)/placed.odb
    if {[info exists ::env(SCAN_INPUT_DB)]} {
        set input_db $::env(SCAN_INPUT_DB)
    }
    source $::env(PROJECT_DIR)/flow/load.tcl
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Clock domains
# ------------------------------------------------------------------

# Registers and macro clock pins are found from each clock port
# through buffers and clock gates. An inverter on the way would give a
# falling-edge register, which the chains do not allow.
set chain_clocks {core_clk host_clk}
set domain [dict create]

foreach clock $chain_clocks {
    set pending [list [[$block findBTerm $clock] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            set pin    [[$iterm getMTerm] getName]
            if {[$master isBlock] || [$inst findITerm SCD] ne "NULL"} {
                if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
                    puts "Error: $clock reaches [$inst getName]/$pin"
                    exit 1
                }
                if {[dict exists $domain $inst] && [dict get $domain $inst] ne $clock} {
                    puts "Error: [$inst getName] is clocked by [dict get $domain $inst] and $clock"
                    exit 1
                }
                dict set domain $inst $clock
            } elseif {[string match sg13g2_buf_* [$master getName]] ||
                      ([string match sg13g2_*lgcp_* [$master getName]] && $pin eq "CLK")} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } else {
                puts "Error: $clock reaches [$inst getName] ([$master getName]/$pin)"
                exit 1
            }
        }
    }
}

# Every register must be a scan flop on one of the two clocks.
set scan_flops {}
set missing 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_*lgcp_* [$master getName]]} continue
    set clocked 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "CLOCK"} { set clocked 1 }
    }
    if {!$clocked} continue
    if {[$inst findITerm SCD] eq "NULL"} {
        puts "Error: [$inst getName] ([$master getName]) is no scan flop"
        incr missing
    } elseif {![dict exists $domain $inst]} {
        puts "Error: [$inst getName] is on neither [join $chain_clocks { nor }]"
        incr missing
    } else {
        lappend scan_flops $inst
    }
}
if {$missing} {
    exit 1
}

# ------------------------------------------------------------------
# Synchronizer first stages
# ------------------------------------------------------------------

# A first stage is a flop whose D sees a register of the other clock
# or a reset pin, or whose reset sees a reset pin through logic alone.
# Its fan-in is traced back to registers and ports, once per net.
set reset_ports {core_rst_n host_rst_n}
set net_sources [dict create]

proc sources_of {net} {
    global net_sources domain reset_ports
    set id [$net getId]
    if {[dict exists $net_sources $id]} {
        return [dict get $net_sources $id]
    }
    dict set net_sources $id {}
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] in $reset_ports} {
            lappend found reset
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $domain $inst]} {
            lappend found [dict get $domain $inst]
            continue
        }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend found {*}[sources_of [$input getNet]]
            }
        }
    }
    set found [lsort -unique $found]
    dict set net_sources $id $found
    return $found
}

proc pin_sources {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return {}
    }
    return [sources_of [$iterm getNet]]
}

set first_stages [dict create]
foreach inst $scan_flops {
    set own [dict get $domain $inst]
    set data_sources  [lsearch -all -inline -not -exact [pin_sources $inst D] $own]
    set reset_sources [pin_sources $inst RESET_B]
    if {[llength $data_sources] || $reset_sources eq "reset"} {
        dict set first_stages $inst 1
    }
}

# A first stage whose Q feeds only the D of the next stage is kept just
# ahead of that stage in its chain, so that it never drives the scan
# port or a flop other than its own next stage.
set next_stage [dict create]
dict for {inst flag} $first_stages {
    set q_net [[$inst findITerm Q] getNet]
    if {$q_net eq "NULL" || [llength [$q_net getBTerms]]} continue
    set loads {}
    foreach iterm [$q_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} continue
    set load [lindex $loads 0]
    set stage [$load getInst]
    if {[[$load getMTerm] getName] eq "D" && [dict exists $domain $stage] &&
        [dict get $domain $stage] eq [dict get $domain $inst] && ![dict exists $first_stages $stage]} {
        dict set next_stage $inst $stage
    }
}
puts "scan: [dict size $first_stages] first stages, [dict size $next_stage] kept ahead of their next stage"

# ------------------------------------------------------------------
# Order by placement
# ------------------------------------------------------------------

# Flops, or first and next stage as a pair, are ordered in serpentine
# strips over the placement. Each domain takes the strip height, from
# two to 24 rows, that gives the shortest total length.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc serpentine {units strip} {
    set keyed {}
    foreach unit $units {
        lassign [centre [lindex $unit 0]] x y
        set band [expr {$y / $strip}]
        if {$band % 2} {
            set x [expr {-$x}]
        }
        lappend keyed [list $band $x $unit]
    }
    set order {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend order [lindex $item 2]
    }
    return $order
}

proc order_length {units} {
    set total 0
    set last {}
    foreach unit $units {
        foreach inst $unit {
            lassign [centre $inst] x y
            if {[llength $last]} {
                lassign $last last_x last_y
                incr total [expr {abs($x - $last_x) + abs($y - $last_y)}]
            }
            set last [list $x $y]
        }
    }
    return $total
}

set paired [dict values $next_stage]
set domain_units [dict create core_clk {} host_clk {}]
foreach inst $scan_flops {
    if {$inst in $paired} continue
    set unit [list $inst]
    if {[dict exists $next_stage $inst]} {
        lappend unit [dict get $next_stage $inst]
    }
    dict lappend domain_units [dict get $domain $inst] $unit
}

foreach clock $chain_clocks {
    set best {}
    set best_length 0
    set best_rows 0
    foreach rows {2 4 6 8 12 16 24} {
        set order [serpentine [dict get $domain_units $clock] [expr {$rows * $row_height}]]
        set length [order_length $order]
        if {![llength $best] || $length < $best_length} {
            set best $order
            set best_length $length
            set best_rows $rows
        }
    }
    dict set domain_units $clock $best
    puts [format "scan: %s ordered in strips of %d rows, %.0f um" $clock $best_rows [expr {$best_length / double($dbu)}]]
}

# ------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------

# core_clk fills chains 0 to 6 and host_clk chain 7. The serpentine
# order is cut into runs of equal length. A pair is never split, so a
# chain may be one flop longer or shorter than its share.
set chain_plan {core_clk 7 host_clk 1}
set chains {}
dict for {clock count} $chain_plan {
    set units [dict get $domain_units $clock]
    set total 0
    foreach unit $units {
        incr total [llength $unit]
    }
    set chain {}
    set placed 0
    set index 0
    foreach unit $units {
        set target [expr {round($total * ($index + 1) / double($count))}]
        if {$placed >= $target && $index < $count - 1} {
            lappend chains [list $clock $chain]
            set chain {}
            incr index
        }
        lappend chain {*}$unit
        incr placed [llength $unit]
    }
    lappend chains [list $clock $chain]
    if {$index != $count - 1} {
        puts "Error: $clock gives [expr {$index + 1}] chains, $count planned"
        exit 1
    }
}

# A first stage that is not kept ahead of its next stage never ends a
# chain: it swaps places with the nearest flop before it that may.
set fixed {}
foreach entry $chains {
    lassign $entry clock chain
    set last [expr {[llength $chain] - 1}]
    if {[dict exists $first_stages [lindex $chain $last]]} {
        for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
            set inst [lindex $chain $index]
            if {![dict exists $first_stages $inst] && ![dict exists $next_stage $inst] && $inst ni $paired} {
                lset chain $index [lindex $chain $last]
                lset chain $last $inst
                break
            }
        }
    }
    lappend fixed [list $clock $chain]
}
set chains $fixed

# ------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------

# scan_en reaches the flops through its port buffer where it has one,
# the net that already drives the clock gates' test enables.
set enable_net [[$block findBTerm scan_en] getNet]
while {1} {
    set loads {}
    foreach iterm [$enable_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    set buffer [lindex $loads 0]
    if {[llength $loads] != 1 || ![string match sg13g2_buf_* [[[$buffer getInst] getMaster] getName]]} break
    set enable_net [[[$buffer getInst] findITerm X] getNet]
}
puts "scan: SE pins on net [$enable_net getName]"

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        puts "Error: no port $name"
        exit 1
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

set chain_index 0
foreach entry $chains {
    lassign $entry clock chain

    # scan_in to the first SI, each Q to the next SI
    set shift_net [port_net scan_in\[$chain_index\]]
    set position 0
    foreach inst $chain {
        [$inst findITerm SCD] connect $shift_net
        [$inst findITerm SCE] connect $enable_net
        set q_iterm [$inst findITerm Q]
        set shift_net [$q_iterm getNet]
        if {$shift_net eq "NULL"} {
            set shift_net [odb::dbNet_create $block scan_shift_${chain_index}_$position]
            $q_iterm connect $shift_net
        }
        incr position
    }

    # The last Q takes the port from the RTL's tie cell.
    set out_bterm [$block findBTerm scan_out\[$chain_index\]]
    set out_net   [$out_bterm getNet]
    foreach iterm [$out_net getITerms] {
        set inst [$iterm getInst]
        if {![string match sg13g2_tielo* [[$inst getMaster] getName]]} {
            puts "Error: scan_out\[$chain_index\] is driven by [$inst getName]"
            exit 1
        }
        odb::dbInst_destroy $inst
    }
    if {[llength [$shift_net getITerms]] == 1 && [llength [$shift_net getBTerms]] == 0 &&
        [string match scan_shift_* [$shift_net getName]]} {
        set q_iterm [[lindex $chain end] findITerm Q]
        $q_iterm disconnect
        odb::dbNet_destroy $shift_net
        $q_iterm connect $out_net
    } else {
        $out_bterm disconnect
        odb::dbNet_destroy $out_net
        $out_bterm connect $shift_net
    }
    incr chain_index
}

# ------------------------------------------------------------------
# Check
# ------------------------------------------------------------------

# Each flop in exactly one chain, every SI and SE connected, no chain
# across clocks and none ending on a first stage.
set seen [dict create]
set faults 0
set chain_index 0
foreach entry $chains {
    lassign $entry clock chain
    if {[dict exists $first_stages [lindex $chain end]]} {
        puts "Error: chain $chain_index ends on first stage [[lindex $chain end] getName]"
        incr faults
    }
    foreach inst $chain {
        if {[dict exists $seen $inst] || [dict get $domain $inst] ne $clock} {
            puts "Error: [$inst getName] is twice in the chains or on another clock"
            incr faults
        }
        dict set seen $inst 1
    }
    set out_net [[$block findBTerm scan_out\[$chain_index\]] getNet]
    if {$out_net ne [[[lindex $chain end] findITerm Q] getNet]} {
        puts "Error: scan_out\[$chain_index\] is not on the last Q of its chain"
        incr faults
    }
    incr chain_index
}
foreach inst $scan_flops {
    foreach pin {SCD SCE} {
        if {[[$inst findITerm $pin] getNet] eq "NULL"} {
            puts "Error: [$inst getName]/$pin is open"
            incr faults
        }
    }
}
if {[dict size $seen] != [llength $scan_flops]} {
    puts "Error: [dict size $seen] of [llength $scan_flops] scan flops are in a chain"
    incr faults
}
if {$faults} {
    exit 1
}

# ------------------------------------------------------------------
# Chain list
# ------------------------------------------------------------------

proc distance {from to} {
    lassign $from x0 y0
    lassign $to x1 y1
    return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

proc port_centre {name} {
    set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set list_file  [file join $::env(BUILD_DIR) scan_chains.txt]
set order_file [file join $::env(BUILD_DIR) scan_chain_order.txt]
set list_handle  [open $list_file w]
set order_handle [open $order_file w]
puts $list_handle [format "# %-5s %-9s %6s %9s  %-60s %s" chain clock length wire_um first last]
puts $order_handle "# chain position flop (first: a synchronizer first stage)"

set chain_index 0
foreach entry $chains {
    lassign $entry clock chain
    set wire [distance [port_centre scan_in\[$chain_index\]] [centre [lindex $chain 0]]]
    set position 0
    foreach inst $chain {
        if {$position > 0} {
            set wire [expr {$wire + [distance [centre [lindex $chain [expr {$position - 1}]]] [centre $inst]]}]
        }
        set mark [expr {[dict exists $first_stages $inst] ? " first" : ""}]
        puts $order_handle "$chain_index $position [$inst getName]$mark"
        incr position
    }
    set wire [expr {$wire + [distance [centre [lindex $chain end]] [port_centre scan_out\[$chain_index\]]]}]
    set line [format "  %-5d %-9s %6d %9.0f  %-60s %s" $chain_index $clock [llength $chain] \
        [expr {$wire / double($dbu)}] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    puts $list_handle $line
    puts "scan: $line"
    incr chain_index
}
close $list_handle
close $order_handle

if {$standalone} {
    set output_db $::env(BUILD_DIR)/scanned.odb
    if {[info exists ::env(SCAN_OUTPUT_DB)]} {
        set output_db $::env(SCAN_OUTPUT_DB)
    }
    write_db $output_db
}
