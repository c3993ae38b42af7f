# ------------------------------------------------------------------
# clock_groups.tcl     core_clk arrivals at the registers, by branch
# ------------------------------------------------------------------

# A study of where the spread of core_clk at the registers comes from.
# Reads CHECK_DB with the SPEF beside it (CHECK_CORNER, default slow),
# or with CHECK_ESTIMATE=1 a database before routing with the placement
# estimate, and prints, for each clock gate and for the free tree, the registers
# under it with their earliest, mean and latest clock arrival, the
# number of buffers above them, and the delay buffers (delaybuf_*) that
# the tree builder put on their way. Spare flops are a group of their
# own. Anything it cannot read stops it with an error.

set corner  [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "slow"}]
set input_db $::env(CHECK_DB)
set spef [file rootname $input_db]_$corner.spef
set estimate [expr {[info exists ::env(CHECK_ESTIMATE)] && $::env(CHECK_ESTIMATE)}]
if {![file readable $input_db] || (!$estimate && ![file readable $spef])} {
    puts "Error: cannot read $input_db or $spef"
    exit 1
}
set mode func
set corners [list $corner]
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/flow/load.tcl
if {$estimate} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    puts "clock_groups: $input_db, $corner corner, placement estimate"
} else {
    read_spef $spef
    puts "clock_groups: $input_db, $corner corner, [file tail $spef]"
}
sta::find_timing_cmd 1

# The clock gate above a net (or "free"), the buffers and the delay
# buffers between the net and the port.
proc branch {net} {
    set gate free
    set buffers 0
    set delays 0
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_*lgcp_* $master]} {
            if {$gate eq "free"} {
                set gate [$inst getName]
            }
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            incr buffers
            if {[string match delaybuf_* [$inst getName]]} {
                incr delays
            }
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
        if {$net eq "NULL"} break
    }
    return [list $gate $buffers $delays]
}

set groups [dict create]
set count 0
foreach pin [all_registers -clock [get_clocks core_clk] -edge_triggered -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL"} {
        puts "Error: no arrival at [get_full_name $pin]"
        exit 1
    }
    set arrival [sta::time_sta_ui [$path arrival]]
    set iterm [sta::sta_to_db_pin $pin]
    set inst_name [[$iterm getInst] getName]
    set net [$iterm getNet]
    if {[[[$iterm getInst] getMaster] isBlock]} {
        set inst_name "macro $inst_name"
    }
    lassign [branch $net] gate buffers delays
    if {[string match spare_island_* $inst_name]} {
        set gate "spare flops ($gate)"
    } elseif {[string match "macro *" $inst_name]} {
        set gate "SRAM clock pins ($gate)"
    }
    dict lappend groups $gate [list $arrival $buffers $delays $inst_name]
    incr count
}
if {$count == 0} {
    puts "Error: no core_clk registers"
    exit 1
}

puts [format "%-44s %6s %7s %7s %7s %9s %7s" group registers early mean late buffers delaybuf]
set all {}
dict for {gate members} $groups {
    set arrivals [lmap member $members {lindex $member 0}]
    set levels [lmap member $members {lindex $member 1}]
    set delays [lmap member $members {lindex $member 2}]
    lappend all {*}$arrivals
    set sum 0.0
    foreach value $arrivals { set sum [expr {$sum + $value}] }
    puts [format "%-44s %6d %7.3f %7.3f %7.3f %4d-%-4d %3d-%-3d" $gate [llength $members] \
        [tcl::mathfunc::min {*}$arrivals] [expr {$sum / [llength $arrivals]}] \
        [tcl::mathfunc::max {*}$arrivals] \
        [tcl::mathfunc::min {*}$levels] [tcl::mathfunc::max {*}$levels] \
        [tcl::mathfunc::min {*}$delays] [tcl::mathfunc::max {*}$delays]]
}
set sorted [lsort -real $all]
set n [llength $sorted]
puts [format "all %d registers: early %.3f, 1%% %.3f, 5%% %.3f, median %.3f, 95%% %.3f, 99%% %.3f, late %.3f" $n \
    [lindex $sorted 0] [lindex $sorted [expr {$n / 100}]] [lindex $sorted [expr {$n / 20}]] \
    [lindex $sorted [expr {$n / 2}]] [lindex $sorted [expr {$n * 19 / 20}]] \
    [lindex $sorted [expr {$n * 99 / 100}]] [lindex $sorted end]]

# The latest and earliest registers, with their place and leaf buffer
set rows {}
dict for {gate members} $groups {
    foreach member $members {
        lappend rows [list {*}$member $gate]
    }
}
set rows [lsort -real -index 0 $rows]
set extremes [concat [lrange $rows 0 9] [lrange $rows end-24 end]]
puts "earliest 10 and latest 25: arrival buffers delaybuf register (x y) leaf buffer (x y) leaf net length"
foreach row $extremes {
    lassign $row arrival buffers delays name gate
    set inst [[ord::get_db_block] findInst [regsub {^macro } $name {}]]
    lassign [$inst getLocation] x y
    set leaf_text ""
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        lassign [[$driver getInst] getLocation] lx ly
        set leaf_text [format "%s (%.0f %.0f) %s" [[$driver getInst] getName] [expr {$lx / 1000.0}] [expr {$ly / 1000.0}] [$net getName]]
    }
    puts [format "  %.3f %2d %2d %s (%.0f %.0f) %s" $arrival $buffers $delays $name [expr {$x / 1000.0}] [expr {$y / 1000.0}] $leaf_text]
}
