# ------------------------------------------------------------------
# cts.tcl     clock trees, SRAMs hung on the register tree
# ------------------------------------------------------------------

set input_db $::env(BUILD_DIR)/placed.odb
source $::env(PROJECT_DIR)/flow/load.tcl

set block [ord::get_db_block]

set report_name [file join $::env(BUILD_DIR) reports cts.txt]
set report [open $report_name w]

# ------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------

# The tree builder gives macros a tree of their own, which clocks the
# SRAMs apart from their capture registers. Their clock pins are taken
# off core_clk here and hung on the register tree once it is built.
set core_clock_net [[$block findBTerm core_clk] getNet]
set sram_clock_pins {}
foreach iterm [$core_clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        lappend sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
    }
}
foreach pin $sram_clock_pins {
    lassign $pin inst_name pin_name
    [[$block findInst $inst_name] findITerm $pin_name] disconnect
}
note "cts: [llength $sram_clock_pins] SRAM clock pins taken off core_clk"

# ------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------

# Liberty's fanout limit of 8 holds on clock nets too, so leaf
# clusters take 8 sinks at most. The trunk from the core_clk pin at
# the inner corner is buffered every 200 um. At 100 um the west end
# of the middle band sat 25 buffers deep and core_clk spread 0.93 ns
# at the registers, against 19 buffers and 0.76 ns at 200 um.
set cluster_size     8
set cluster_diameter 60
set buffer_distance  200

clock_tree_synthesis \
    -sink_clustering_enable \
    -sink_clustering_size $cluster_size \
    -sink_clustering_max_diameter $cluster_diameter \
    -distance_between_buffers $buffer_distance \
    -dont_use_dummy_load \
    -repair_clock_nets

report_cts -out_file [file join $::env(BUILD_DIR) reports cts_builder.txt]

# ------------------------------------------------------------------
# Tree nets across edge macros
# ------------------------------------------------------------------

# The tree builder joins its clusters without regard to the macros, so
# tree nets that cross the wide table or program bank 0 are cut at the
# open end, like the signal nets at placement.
source $::env(PROJECT_DIR)/flow/crossings.tcl
set clock_cuts 0
for {set round 1} {$round <= 3} {incr round} {
    set cut [macro_crossing_buffers tree clock sg13g2_buf_8]
    incr clock_cuts $cut
    if {$cut == 0} break
}
note "cts: $clock_cuts tree nets cut at the open end of an edge macro"

# ------------------------------------------------------------------
# SRAMs on the register tree
# ------------------------------------------------------------------

proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && [$master isSequential]}]
}

# Each SRAM gets its own buffer, a twin of the leaf buffer that clocks
# most of its capture registers, driven from the same parent net. Its
# clock pins then see the arrival of those registers.
proc capture_leaf_nets {macro} {
    set counts {}
    foreach iterm [$macro getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach load [$net getITerms] {
            set inst [$load getInst]
            if {$inst eq $macro || ![is_register $inst]} continue
            foreach clock_iterm [$inst getITerms] {
                if {[[$clock_iterm getMTerm] getName] eq "CLK"} {
                    set clock_net [$clock_iterm getNet]
                    if {$clock_net ne "NULL"} {
                        dict incr counts [$clock_net getName]
                    }
                }
            }
        }
    }
    set ranked {}
    dict for {name count} $counts {
        lappend ranked [list $name $count]
    }
    return [lsort -integer -decreasing -index 1 $ranked]
}

proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            incr count
        }
    }
    return $count
}

# The clock gate that a tree net lies behind, if any
proc gate_above {net} {
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_*lgcp_* $master]} {
            return $inst
        }
        if {![string match sg13g2_buf_* $master]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

set sram_macros {}
foreach pin $sram_clock_pins {
    set name [lindex $pin 0]
    if {$name ni $sram_macros} {
        lappend sram_macros $name
    }
}

foreach macro_name $sram_macros {
    set macro [$block findInst $macro_name]
    set chosen {}
    foreach candidate [capture_leaf_nets $macro] {
        lassign $candidate leaf_name captures
        set leaf_net [$block findNet $leaf_name]
        set leaf_driver [$leaf_net getFirstOutput]
        if {$leaf_driver eq "NULL"} continue
        set leaf_buffer [$leaf_driver getInst]
        if {[string match sg13g2_*lgcp_* [[$leaf_buffer getMaster] getName]]} {
            set chosen [list $leaf_buffer [[$leaf_buffer findITerm CLK] getNet] $captures]
            break
        }
        if {[[$leaf_buffer getMaster] isBlock] || [is_register $leaf_buffer]} continue
        set parent_net {}
        foreach iterm [$leaf_buffer getITerms] {
            if {[$iterm isInputSignal]} {
                set parent_net [$iterm getNet]
            }
        }
        if {$parent_net eq "" || $parent_net eq "NULL"} continue
        # The wide tables' capture registers sit behind their own clock
        # gate, which must not gate the macro: the twin then hangs on
        # the gate's clock input instead.
        set gate [gate_above $parent_net]
        if {$gate ne ""} {
            set parent_net [[$gate findITerm CLK] getNet]
        } elseif {[load_count $parent_net] >= $cluster_size} {
            continue
        }
        set chosen [list $leaf_buffer $parent_net $captures]
        break
    }
    if {$chosen eq ""} {
        puts "Error: no leaf of the register tree can take the clock of $macro_name"
        exit 1
    }
    lassign $chosen leaf_buffer parent_net captures

    set master [$leaf_buffer getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} {
        set master [[ord::get_db] findMaster sg13g2_buf_8]
    }
    set buffer_name "clkbuf_sram_[string map {. _} [lindex [split $macro_name .] 0]]"
    set twin [odb::dbInst_create $block $master $buffer_name]
    set twin_net [odb::dbNet_create $block "${buffer_name}_net"]
    $twin_net setSigType CLOCK
    foreach iterm [$twin getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $parent_net
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $twin_net
        }
    }
    foreach pin $sram_clock_pins {
        lassign $pin inst_name pin_name
        if {$inst_name eq $macro_name} {
            [$macro findITerm $pin_name] connect $twin_net
        }
    }
    lassign [$leaf_buffer getLocation] x y
    $twin setLocation $x $y
    $twin setOrient [$leaf_buffer getOrient]
    $twin setPlacementStatus PLACED
    note [format "cts: %-22s clocked by %s beside %s (%d capture registers on that leaf)" \
        [lindex [split $macro_name .] 0] $buffer_name [$leaf_buffer getName] $captures]
}

# ------------------------------------------------------------------
# Fanout of the tree nets
# ------------------------------------------------------------------

# Liberty's fanout limit of 8 binds every clock net, but the tree
# builder gave four buffers of the small gated trees 16 sinks each in
# run 013. A net over the limit has its loads split, by position, among
# new buffers of its driver's kind.
proc clock_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "CLOCK"} {
            lappend nets $net
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [string match sg13g2_*lgcp_* [[[$driver getInst] getMaster] getName]]} {
            lappend nets $net
        }
    }
    return $nets
}

# ------------------------------------------------------------------
# Registers far from their tree buffer
# ------------------------------------------------------------------

# The tree builder can hang a register on a tree buffer far away: in
# run 016 the alu1 gate's leaf buffers near lane 1 also clocked
# operand_stage registers 1,150 um off, whose leaf net then took nine
# antenna diodes and gave 220 ps of clock slew at the typical corner.
# Registers farther than far_sink_distance (Manhattan) from the driver
# of their tree net are grouped by position and get a buffer of their
# own beside them, driven from that net, so that the long wire ends on
# one buffer input.
set far_sink_distance 400.0
set far_group_distance 150.0
set far_buffers 0
set far_registers 0
set dbu [$block getDbUnitsPerMicron]
foreach net [clock_nets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    set far {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT" || ![is_register [$iterm getInst]]} continue
        lassign [$iterm getAvgXY] found x y
        if {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu) > $far_sink_distance} {
            lappend far [list $iterm $x $y]
        }
    }
    while {[llength $far]} {
        lassign [lindex $far 0] seed seed_x seed_y
        set members {}
        set rest {}
        foreach entry $far {
            lassign $entry iterm x y
            if {(abs($x - $seed_x) + abs($y - $seed_y)) / double($dbu) <= $far_group_distance
                && [llength $members] < $cluster_size} {
                lappend members $entry
            } else {
                lappend rest $entry
            }
        }
        set far $rest
        set pins {}
        set sum_x 0.0
        set sum_y 0.0
        foreach member $members {
            lassign $member iterm x y
            lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set location [list [expr {$sum_x / [llength $members] / $dbu}] [expr {$sum_y / [llength $members] / $dbu}]]
        set name clkbuf_far_$far_buffers
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location $location \
            -buffer_name $name -net_name ${name}_net
        set new_net [[lindex $members 0 0] getNet]
        if {$new_net eq "NULL" || $new_net eq $net} {
            puts "Error: no new net for the far registers of [$net getName]"
            exit 1
        }
        $new_net setSigType CLOCK
        puts [format "cts: %d registers of %s at (%.0f, %.0f) on a buffer of their own, %.0f um from the net's driver" \
            [llength $members] [$net getName] {*}$location \
            [expr {(abs($sum_x / [llength $members] - $driver_x) + abs($sum_y / [llength $members] - $driver_y)) / $dbu}]]
        incr far_buffers
        incr far_registers [llength $members]
    }
}
note "cts: $far_buffers buffers beside $far_registers registers more than $far_sink_distance um from their tree buffer"
if {$far_buffers > 0} {
    estimate_parasitics -placement
}

set fanout_splits 0
foreach net [clock_nets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $iterm $x $y]
    }
    if {[llength $loads] <= $cluster_size} continue
    set groups [expr {([llength $loads] + $cluster_size - 1) / $cluster_size}]
    set master [[[$driver getInst] getMaster] getName]
    if {![string match sg13g2_buf_* $master]} {
        set master sg13g2_buf_8
    }
    set loads [lsort -real -index 1 $loads]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $loads [expr {$group * $cluster_size}] [expr {($group + 1) * $cluster_size - 1}]]
        set pins {}
        set sum_x 0.0
        set sum_y 0.0
        foreach member $members {
            lassign $member iterm x y
            lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set dbu [$block getDbUnitsPerMicron]
        set location [list [expr {$sum_x / [llength $members] / $dbu}] [expr {$sum_y / [llength $members] / $dbu}]]
        set name clkbuf_fanout_$fanout_splits
        # insert_buffer appends a number to the names it is given, so
        # the new net is found from a load that it now drives.
        insert_buffer -buffer_cell $master -load_pins $pins -location $location \
            -buffer_name $name -net_name ${name}_net
        set new_net [[lindex $members 0 0] getNet]
        if {$new_net eq "NULL" || $new_net eq $net} {
            puts "Error: no new net after the fanout split of [$net getName]"
            exit 1
        }
        $new_net setSigType CLOCK
        incr fanout_splits
    }
}
note "cts: $fanout_splits buffers added where a tree net drove more than $cluster_size sinks"

# ------------------------------------------------------------------
# Clock gate balancing
# ------------------------------------------------------------------

# The tree builder balances the branches behind a clock gate against
# the free branches only coarsely: behind the dispatch gate the
# registers were clocked 0.33 ns ahead of the free ones. Each gate
# whose registers run early by more than half a buffer gets one more
# buffer in front of its clock pin, round by round, until its mean
# arrival lies within that of the free registers, as long as its
# latest register stays ahead of the latest free one.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return root
        }
        set driver_inst [$driver getInst]
        if {![string match sg13g2_buf_* [[$driver_inst getMaster] getName]]} {
            return [$driver_inst getName]
        }
        set net [[$driver_inst findITerm A] getNet]
    }
    return root
}

proc late_arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL"} {
        return {}
    }
    return [sta::time_sta_ui [$path arrival]]
}

set gate_step 0.12

# ------------------------------------------------------------------
# Feeds of the tree nets cut at an open end
# ------------------------------------------------------------------

# A tree net cut at the open end of an edge macro keeps its driver,
# which may lie at the macro's closed end. In run 014 the leaf of
# spare_island_00, 212 um above its tree buffer but across
# wide_table_low, was reached through 1,670 um of wire round the open
# end and clocked 0.85 ns after that buffer: 4.18 ns, the latest
# register, where the free registers averaged 3.02 ns (placement
# estimate). Each far buffer at an open end is fed instead from the
# register-tree net near the open end whose arrival brings the
# registers behind it closest to the free registers' mean, when that
# gains more than half a buffer.

# Registers below an instance of the tree, through buffers and clock
# gates, by name
proc tree_registers {inst} {
    set names {}
    set pending [list $inst]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                if {![$load isInputSignal]} continue
                set load_inst [$load getInst]
                set master [$load_inst getMaster]
                if {[$master isBlock]} continue
                set name [$master getName]
                if {[string match sg13g2_buf_* $name] || [string match sg13g2_*lgcp_* $name]} {
                    if {[[$load getMTerm] getName] in {A CLK}} {
                        lappend pending $load_inst
                    }
                } elseif {[$master isSequential]} {
                    lappend names [$load_inst getName]
                }
            }
        }
    }
    return $names
}

# True when the net's driver has the instance above it in the tree
proc below_instance {net inst} {
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set driver_inst [$driver getInst]
        if {$driver_inst eq $inst} {
            return 1
        }
        set input NULL
        foreach iterm [$driver_inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
                set input [$iterm getNet]
            }
        }
        set net $input
    }
    return 0
}

# Late clock arrival of every core_clk register, by name, and the
# mean over the free tree's registers
proc register_arrivals {} {
    set arrivals [dict create]
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        set arrival [late_arrival $pin]
        if {$arrival eq ""} continue
        dict set arrivals [$inst getName] $arrival
        if {[clock_source $iterm] eq "root"} {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    if {$count == 0} {
        puts "Error: no register on the free core_clk tree"
        exit 1
    }
    return [list $arrivals [expr {$sum / $count}]]
}

proc mean_of {arrivals names} {
    set sum 0.0
    set count 0
    foreach name $names {
        if {![dict exists $arrivals $name]} continue
        set sum [expr {$sum + [dict get $arrivals $name]}]
        incr count
    }
    return [expr {$count ? $sum / $count : ""}]
}

# Late arrival at an instance's pin
proc pin_arrival {inst pin_name} {
    set pin [get_pins -quiet [$inst getName]/$pin_name]
    if {[llength $pin] != 1} {
        return ""
    }
    return [late_arrival $pin]
}

set feed_reach [expr {300 * [$block getDbUnitsPerMicron]}]
set feeds_moved 0
sta::find_timing_cmd 1
lassign [register_arrivals] arrivals target
foreach far_buffer [$block getInsts] {
    if {![string match clkbuf_mouth_* [$far_buffer getName]]} continue
    set output [[$far_buffer findITerm X] getNet]
    set input_iterm [$far_buffer findITerm A]
    set input [$input_iterm getNet]
    if {$output eq "NULL" || $input eq "NULL"} continue
    # A near buffer feeds a far one; only far buffers are fed anew.
    set feeds_mouth 0
    foreach load [$output getITerms] {
        if {[$load isInputSignal] && [string match clkbuf_mouth_* [[$load getInst] getName]]} {
            set feeds_mouth 1
        }
    }
    if {$feeds_mouth} continue
    set registers [tree_registers $far_buffer]
    set behind [mean_of $arrivals $registers]
    if {$behind eq "" || $behind - $target < $gate_step / 2} continue
    set input_arrival [pin_arrival $far_buffer A]
    if {$input_arrival eq ""} continue
    set wanted [expr {$input_arrival - ($behind - $target)}]
    lassign [$far_buffer getLocation] far_x far_y
    set best {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || $net eq $input || $net eq $output} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set driver_inst [$driver getInst]
        if {![string match sg13g2_buf_* [[$driver_inst getMaster] getName]]} continue
        if {[load_count $net] >= $cluster_size} continue
        lassign [$driver_inst getLocation] x y
        if {abs($x - $far_x) + abs($y - $far_y) > $feed_reach} continue
        if {[clock_source $driver] ne "root" || [below_instance $net $far_buffer]} continue
        set arrival [pin_arrival $driver_inst [[$driver getMTerm] getName]]
        if {$arrival eq "" || $arrival > $input_arrival - $gate_step / 2} continue
        set miss [expr {abs($arrival - $wanted)}]
        if {$best eq "" || $miss < [lindex $best 1]} {
            set best [list $net $miss $arrival]
        }
    }
    if {$best eq ""} {
        note [format "cts: %s feeds %d registers at %.3f ns, no earlier tree net within reach" \
            [$far_buffer getName] [llength $registers] $behind]
        continue
    }
    lassign $best net miss arrival
    $input_iterm disconnect
    $input_iterm connect $net
    incr feeds_moved
    note [format "cts: %s (%d registers at %.3f ns, free mean %.3f) fed from %s at %.3f ns in place of %.3f" \
        [$far_buffer getName] [llength $registers] $behind $target [$net getName] $arrival $input_arrival]
    # A near buffer left with no load goes.
    if {[load_count $input] == 0} {
        set near [$input getFirstOutput]
        if {$near ne "NULL" && [string match clkbuf_mouth_* [[$near getInst] getName]]} {
            odb::dbInst_destroy [$near getInst]
        }
        odb::dbNet_destroy $input
    }
    estimate_parasitics -placement
    sta::find_timing_cmd 1
    lassign [register_arrivals] arrivals target
}
note "cts: $feeds_moved far buffers at open ends fed from a nearer tree net"

# ------------------------------------------------------------------
# Feeds of the far registers' buffers
# ------------------------------------------------------------------

# A far register's buffer hangs on the tree net that clocked the
# register, and so comes one buffer and a long wire after the others
# of its gate (placement estimate on run 016's placement: the alu1
# gate's far registers 0.58 ns after its near ones). Each is fed
# instead from the net above it in the same branch whose arrival
# brings its registers closest to the mean of their gate's (or the
# free tree's) registers, when that gains more than half a buffer.
proc group_means {} {
    set sums [dict create]
    set counts [dict create]
    foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[[[$iterm getInst] getMaster] isBlock]} continue
        set arrival [late_arrival $pin]
        if {$arrival eq ""} continue
        set source [clock_source $iterm]
        dict set sums $source [expr {([dict exists $sums $source] ? [dict get $sums $source] : 0.0) + $arrival}]
        dict incr counts $source
    }
    set means [dict create]
    dict for {source sum} $sums {
        dict set means $source [expr {$sum / [dict get $counts $source]}]
    }
    return $means
}

set far_feeds 0
lassign [register_arrivals] arrivals target
set means [group_means]
foreach far_buffer [$block getInsts] {
    if {![string match clkbuf_far_* [$far_buffer getName]]} continue
    set input_iterm [$far_buffer findITerm A]
    set input [$input_iterm getNet]
    if {$input eq "NULL"} continue
    set source [clock_source $input_iterm]
    if {![dict exists $means $source]} continue
    set group_mean [dict get $means $source]
    set registers [tree_registers $far_buffer]
    set behind [mean_of $arrivals $registers]
    if {$behind eq "" || $behind - $group_mean < $gate_step / 2} continue
    set input_arrival [pin_arrival $far_buffer A]
    if {$input_arrival eq ""} continue
    set wanted [expr {$input_arrival - ($behind - $group_mean)}]
    set best {}
    set net $input
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} break
        set upper [$net getFirstOutput]
        if {$upper eq "NULL"} break
        if {[load_count $net] >= $cluster_size} continue
        set arrival [pin_arrival [$upper getInst] [[$upper getMTerm] getName]]
        if {$arrival eq "" || $arrival > $input_arrival - $gate_step / 2} continue
        set miss [expr {abs($arrival - $wanted)}]
        if {$best eq "" || $miss < [lindex $best 1]} {
            set best [list $net $miss $arrival]
        }
    }
    if {$best eq ""} continue
    lassign $best net miss arrival
    $input_iterm disconnect
    $input_iterm connect $net
    incr far_feeds
    note [format "cts: %s (%d registers at %.3f ns, gate mean %.3f) fed from %s at %.3f ns in place of %.3f" \
        [$far_buffer getName] [llength $registers] $behind $group_mean [$net getName] $arrival $input_arrival]
    # A tree buffer left with no load goes.
    if {[load_count $input] == 0} {
        set near [$input getFirstOutput]
        if {$near ne "NULL" && [string match sg13g2_buf_* [[[$near getInst] getMaster] getName]]} {
            odb::dbInst_destroy [$near getInst]
        }
        odb::dbNet_destroy $input
    }
    estimate_parasitics -placement
    sta::find_timing_cmd 1
    lassign [register_arrivals] arrivals target
}
note "cts: $far_feeds far registers' buffers fed from a net higher in their branch"

set balance_buffers 0
set balance_pulls 0
for {set round 1} {$round <= 8} {incr round} {
    sta::find_timing_cmd 1
    set groups [dict create]
    foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[[$inst getMaster] isBlock]} continue
        set arrival [late_arrival $pin]
        if {$arrival eq ""} continue
        dict lappend groups [clock_source [sta::sta_to_db_pin $pin]] $arrival
    }
    set means [dict create]
    set latest [dict create]
    dict for {source arrivals} $groups {
        set sum 0.0
        foreach arrival $arrivals {
            set sum [expr {$sum + $arrival}]
        }
        dict set means $source [expr {$sum / [llength $arrivals]}]
        dict set latest $source [tcl::mathfunc::max {*}$arrivals]
    }
    if {![dict exists $means root]} {
        puts "Error: no register on the free core_clk tree"
        exit 1
    }
    set target [dict get $means root]
    set limit  [dict get $latest root]
    set added 0
    set pulled 0
    dict for {source mean} $means {
        if {$source eq "root" || $mean - $target < $gate_step / 2} continue
        # A late gate, such as the wide tables' capture gates at the far
        # end of the wide channel, is moved one tree level up, as long
        # as that net stays within the fanout limit.
        set gate [$block findInst $source]
        if {$gate eq "NULL" || ![string match sg13g2_*lgcp_* [[$gate getMaster] getName]]} continue
        set clock_iterm [$gate findITerm CLK]
        set driver [[$clock_iterm getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
        set upper_net [[[$driver getInst] findITerm A] getNet]
        if {$upper_net eq "NULL" || [load_count $upper_net] >= $cluster_size} continue
        set lower_net [$clock_iterm getNet]
        $clock_iterm disconnect
        $clock_iterm connect $upper_net
        incr pulled
        if {[load_count $lower_net] == 0} {
            odb::dbInst_destroy [$driver getInst]
            odb::dbNet_destroy $lower_net
        }
    }
    # The moves went through the database, so the parasitics are
    # estimated again before the resizer inserts anything (EST-0104).
    if {$pulled > 0} {
        estimate_parasitics -placement
    }
    dict for {source mean} $means {
        if {$source eq "root" || $target - $mean < $gate_step / 2} continue
        if {[dict get $latest $source] + $gate_step > $limit} continue
        set gate [$block findInst $source]
        if {$gate eq "NULL" || ![string match sg13g2_*lgcp_* [[$gate getMaster] getName]]} continue
        set name clkbuf_balance_$balance_buffers
        insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $source/CLK] \
            -buffer_name $name -net_name ${name}_net
        incr balance_buffers
        incr added
    }
    puts [format "balance round %d: free registers at %.3f ns, %d gates delayed, %d moved up" $round $target $added $pulled]
    incr balance_pulls $pulled
    if {$added == 0 && $pulled == 0} break
    estimate_parasitics -placement
}
note "clock gate balancing: $balance_buffers buffers in front of clock gates, $balance_pulls gates moved up a level"

# ------------------------------------------------------------------
# Leaf balancing
# ------------------------------------------------------------------

# A gate whose registers run early on average may not be delayed as a
# whole when its own far leaves are already late: in run 021 the
# acs_unit unit gate's 368 registers spread from 2.325 to 2.768 ns
# (tree-stage estimate), its mean 2.494 ns against the free registers'
# 2.669 ns, and the gate balancing above left it alone, since one more
# buffer would have put its latest register after the free tree's
# latest (2.834 ns). After routing its near leaves were the core
# clock's earliest registers (2.302 ns) and set the spread. Registers
# of one tree net that all arrive more than half a buffer ahead of the
# free registers' mean therefore get one buffer between the net and
# their clock pins, round by round, as long as their latest stays
# ahead of that mean.
#
# The registers of one tree net can lie far apart. In run 023 one such
# buffer clocked five operand_stage registers spread over 549 um, and
# its wire gave 147.9 ps of clock slew at the typical corner. The
# registers are therefore grouped by position first, each group within
# leaf_group_distance of its first register, and each early group gets
# a buffer of its own at its centre.
set leaf_group_distance 60.0

proc leaf_groups {} {
    set dbu [$::block getDbUnitsPerMicron]
    set nets [dict create]
    foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[[[$iterm getInst] getMaster] isBlock]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set master [[[$driver getInst] getMaster] getName]
        if {![string match sg13g2_buf_* $master]} continue
        set arrival [late_arrival $pin]
        if {$arrival eq ""} continue
        lassign [$iterm getAvgXY] found x y
        dict lappend nets [$net getName] \
            [list [$iterm getInst] [[$iterm getMTerm] getName] $arrival [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    set groups {}
    dict for {net_name loads} $nets {
        while {[llength $loads]} {
            lassign [lindex $loads 0] seed_inst seed_pin seed_arrival seed_x seed_y
            set members {}
            set rest {}
            foreach load $loads {
                lassign $load inst pin_name arrival x y
                if {abs($x - $seed_x) + abs($y - $seed_y) <= $::leaf_group_distance} {
                    lappend members $load
                } else {
                    lappend rest $load
                }
            }
            lappend groups [list $net_name $members]
            set loads $rest
        }
    }
    return $groups
}

set leaf_buffers 0
for {set round 1} {$round <= 4} {incr round} {
    sta::find_timing_cmd 1
    lassign [register_arrivals] arrivals target
    set added 0
    foreach group [leaf_groups] {
        lassign $group net_name members
        set latest [tcl::mathfunc::max {*}[lmap member $members {lindex $member 2}]]
        if {$target - $latest < $gate_step / 2} continue
        # The buffer takes the group's register clock pins only: the
        # tree builder also hangs single registers on upper tree nets,
        # beside the buffers of lower levels (run 021: acs_unit's
        # earliest registers, at 11 levels where their gate's leaves
        # have 12).
        set pins {}
        set sum_x 0.0
        set sum_y 0.0
        foreach member $members {
            lassign $member inst pin_name arrival x y
            lappend pins [get_pins [$inst getName]/$pin_name]
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set location [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
        set name clkbuf_leafdelay_$leaf_buffers
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins -location $location \
            -buffer_name $name -net_name ${name}_net
        incr leaf_buffers
        incr added
    }
    puts [format "leaf round %d: free registers at %.3f ns, %d leaf groups delayed" $round $target $added]
    if {$added == 0} break
    estimate_parasitics -placement
}
note "cts: $leaf_buffers leaf buffers in front of early leaves"

detailed_placement
check_placement -verbose

close $report
write_db $::env(BUILD_DIR)/cts_tree.odb
