# ------------------------------------------------------------------
# cts.tcl     clock trees, SRAMs hung on the register tree
# ------------------------------------------------------------------

set input_db $::env(BUILD_DIR)/placed.odb
source $::env(PROJECT_DIR)/flow/load.tcl

set block [ord::get_db_block]

set report_name [file join $::env(BUILD_DIR) reports cts.txt]
set report [open $report_name w]

proc note {text} {
    puts $text
    puts $::report $text
    flush $::report
}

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
# the inner corner is buffered every 100 um.
set cluster_size     8
set cluster_diameter 60
set buffer_distance  100

clock_tree_synthesis \
    -sink_clustering_enable \
    -sink_clustering_size $cluster_size \
    -sink_clustering_max_diameter $cluster_diameter \
    -distance_between_buffers $buffer_distance \
    -dont_use_dummy_load \
    -repair_clock_nets

report_cts -out_file [file join $::env(BUILD_DIR) reports cts_builder.txt]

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
        if {[[$leaf_buffer getMaster] isBlock] || [is_register $leaf_buffer]} continue
        set parent_net {}
        foreach iterm [$leaf_buffer getITerms] {
            if {[$iterm isInputSignal]} {
                set parent_net [$iterm getNet]
            }
        }
        if {$parent_net eq "" || $parent_net eq "NULL"} continue
        if {[load_count $parent_net] >= $cluster_size} continue
        set chosen [list $leaf_buffer $parent_net $captures]
        break
    }
    if {$chosen eq ""} {
        puts "Error: no leaf of the register tree can take the clock of $macro_name"
        exit 1
    }
    lassign $chosen leaf_buffer parent_net captures

    set master [$leaf_buffer getMaster]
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

detailed_placement
check_placement -verbose

close $report
write_db $::env(BUILD_DIR)/cts_tree.odb
