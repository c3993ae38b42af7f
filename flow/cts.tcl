# ------------------------------------------------------------------
# cts.tcl     core clock trunk, gate branches and leaves
# ------------------------------------------------------------------

set input_db $::env(BUILD_DIR)/placed.odb
source $::env(PROJECT_DIR)/flow/load.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set report_name [file join $::env(BUILD_DIR) reports cts.txt]
set report [open $report_name w]

# ------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------

# The tree builder gives macros a tree of their own, so their clock
# pins are taken off core_clk here and fed once the tree is built.
set core_clock_net [[$block findBTerm core_clk] getNet]
set sram_clock_pins {}
foreach iterm [$core_clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        lappend sram_clock_pins $iterm
    }
}
foreach iterm $sram_clock_pins {
    $iterm disconnect
}
note "cts: [llength $sram_clock_pins] SRAM clock pins taken off core_clk"

# ------------------------------------------------------------------
# Tree cells and nets
# ------------------------------------------------------------------

# A placed clock buffer on the given net, driving a new clock net of
# its own name
proc clock_buffer {name master_name x y input_net} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm X] connect $net
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    return $net
}

proc clock_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
            return $iterm
        }
    }
    return NULL
}

proc is_clock_gate {inst} {
    return [string match sg13g2_*lgcp_* [[$inst getMaster] getName]]
}

proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && [$master isSequential] && ![is_clock_gate $inst]}]
}

proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc clock_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "CLOCK"} {
            lappend nets $net
        }
    }
    return $nets
}

# ------------------------------------------------------------------
# Arms of the L
# ------------------------------------------------------------------

# Each arm is one quadrant of the die's box, with the notch in the
# northeast. core_clk enters at the inner corner.
set die     [$block getDieArea]
set width   [expr {[$die xMax] / double($dbu)}]
set height  [expr {[$die yMax] / double($dbu)}]
set notch_x [expr {$width / 2}]
set notch_y [expr {$height / 2}]
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set root_x [expr {[$pin_box xCenter] / double($dbu) - 10.0}]
set root_y [expr {[$pin_box yCenter] / double($dbu) - 10.0}]

set quadrants [dict create \
    northwest [list 0.0      $notch_y $notch_x $height] \
    southwest [list 0.0      0.0      $notch_x $notch_y] \
    southeast [list $notch_x 0.0      $width   $notch_y]]

proc quadrant_of {x y} {
    if {$x >= $::notch_x} {
        return southeast
    }
    return [expr {$y >= $::notch_y ? "northwest" : "southwest"}]
}

# ------------------------------------------------------------------
# Clock sinks
# ------------------------------------------------------------------

set free_sinks {}
set gate_sinks {}
foreach iterm [$core_clock_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] found x y
    set entry [list $iterm [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    if {[is_clock_gate $inst]} {
        lappend gate_sinks $entry
    } else {
        lappend free_sinks $entry
    }
}
note "cts: [llength $free_sinks] free registers and [llength $gate_sinks] clock gates on core_clk"

# ------------------------------------------------------------------
# Root and arms
# ------------------------------------------------------------------

# The root drives one arm buffer a quadrant, halfway to the quadrant's
# centre, and the arm buffer drives the quadrant buffer. Each quadrant
# then splits in four branches and each branch in four taps, as an
# H-tree, so that every tap is four buffers from the root over about
# the same length of wire.
set root_net [clock_buffer clkbuf_root sg13g2_buf_16 $root_x $root_y $core_clock_net]

set arm_nets [dict create]
set branch_sites [dict create]
dict for {quadrant box} $quadrants {
    lassign $box x0 y0 x1 y1
    set center_x [expr {($x0 + $x1) / 2}]
    set center_y [expr {($y0 + $y1) / 2}]
    set arm_net [clock_buffer clkbuf_arm_$quadrant sg13g2_buf_16 \
        [expr {($root_x + $center_x) / 2}] [expr {($root_y + $center_y) / 2}] $root_net]
    dict set arm_nets $quadrant $arm_net
    set quadrant_net [clock_buffer clkbuf_quadrant_$quadrant sg13g2_buf_16 $center_x $center_y $arm_net]

    # Branches at the centres of the quarters
    set step_x [expr {($x1 - $x0) / 4}]
    set step_y [expr {($y1 - $y0) / 4}]
    foreach column {0 1} {
        foreach row {0 1} {
            set branch_x [expr {$x0 + (2 * $column + 1) * $step_x}]
            set branch_y [expr {$y0 + (2 * $row + 1) * $step_y}]
            dict set branch_sites $quadrant branch_${column}_$row \
                [list $branch_x $branch_y $quadrant_net]
        }
    }
}

# ------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------

# One tap for the free registers of each sixteenth of a quadrant, at
# their centroid
set cells [dict create]
foreach entry $free_sinks {
    lassign $entry iterm x y
    set quadrant [quadrant_of $x $y]
    lassign [dict get $quadrants $quadrant] x0 y0 x1 y1
    set column [expr {min(3, max(0, int(4 * ($x - $x0) / ($x1 - $x0))))}]
    set row    [expr {min(3, max(0, int(4 * ($y - $y0) / ($y1 - $y0))))}]
    dict lappend cells [list $quadrant $column $row] $entry
}

set branch_nets [dict create]
set leaf_roots {}
set taps 0
foreach key [lsort [dict keys $cells]] {
    lassign $key quadrant column row
    set members [dict get $cells $key]
    set branch branch_[expr {$column / 2}]_[expr {$row / 2}]
    if {![dict exists $branch_nets $quadrant,$branch]} {
        lassign [dict get $branch_sites $quadrant $branch] branch_x branch_y quadrant_net
        dict set branch_nets $quadrant,$branch \
            [clock_buffer clkbuf_${branch}_$quadrant sg13g2_buf_16 $branch_x $branch_y $quadrant_net]
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $members {
        lassign $entry iterm x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $members]
    set tap_net [clock_buffer clkbuf_tap_${quadrant}_${column}_$row sg13g2_buf_8 \
        [expr {$sum_x / $count}] [expr {$sum_y / $count}] [dict get $branch_nets $quadrant,$branch]]
    foreach entry $members {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $tap_net
    }
    lappend leaf_roots [$tap_net getName]
    incr taps
}
note "cts: $taps taps below [dict size $branch_nets] branches of 3 quadrants"

# ------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------

# The kit's clock gate has drive 1, so each gate drives one strong
# buffer beside it, which takes its registers. The gates are fed two
# levels higher than the taps, from the arm nets, so that the gate
# and its buffer take the place of the branch and tap buffers. Gates
# within 200 um of each other share a feed buffer, eight at most.
#
# A gate of more than 300 registers spread over up to 700 um needs one
# more level of leaves than the others, so it takes the arm net
# directly, without a feed buffer.
set gate_feed_distance 200.0
set gate_feeds 0
set direct_gates 0
set gate_groups [dict create]
foreach entry $gate_sinks {
    lassign $entry iterm x y
    set gate [$iterm getInst]
    if {[load_count [[$gate findITerm GCLK] getNet]] > 300} {
        $iterm disconnect
        $iterm connect [dict get $arm_nets [quadrant_of $x $y]]
        incr direct_gates
        continue
    }
    dict lappend gate_groups [quadrant_of $x $y] $entry
}
# Feed buffers of the other gates
dict for {quadrant pending} $gate_groups {
    while {[llength $pending]} {
        lassign [lindex $pending 0] seed seed_x seed_y
        set members {}
        set rest {}
        foreach entry $pending {
            lassign $entry iterm x y
            if {abs($x - $seed_x) + abs($y - $seed_y) <= $gate_feed_distance && [llength $members] < 8} {
                lappend members $entry
            } else {
                lappend rest $entry
            }
        }
        set pending $rest
        set sum_x 0.0
        set sum_y 0.0
        foreach entry $members {
            lassign $entry iterm x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set count [llength $members]
        set feed_net [clock_buffer clkbuf_gate_feed_$gate_feeds sg13g2_buf_8 \
            [expr {$sum_x / $count}] [expr {$sum_y / $count}] [dict get $arm_nets $quadrant]]
        foreach entry $members {
            set iterm [lindex $entry 0]
            $iterm disconnect
            $iterm connect $feed_net
        }
        incr gate_feeds
    }
}

# One buffer behind each gate
set gate_buffers 0
set gate_roots [dict create]
foreach entry $gate_sinks {
    set gate [[lindex $entry 0] getInst]
    set gated_net [[$gate findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$gated_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    lassign [$gate getLocation] x y
    set name clkbuf_gate_$gate_buffers
    set buffer_net [clock_buffer $name sg13g2_buf_8 [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $gated_net]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $buffer_net
    }
    $gated_net setSigType CLOCK
    lappend leaf_roots [$buffer_net getName]
    dict set gate_roots [$gate getName] [$buffer_net getName]
    incr gate_buffers
}
note "cts: $gate_buffers clock gates, $direct_gates on the arm nets and the rest on $gate_feeds feed buffers, each gate with one sg13g2_buf_8"

# ------------------------------------------------------------------
# Leaves
# ------------------------------------------------------------------

# Only the tap and gate buffer nets are built, so the trunk stays as
# placed. host_clk gets a tree of its own from its port. With buffers
# every 200 um, the leaves of the acs_unit gate, which spread over the
# southeast arm, were 6 to 7 levels deep.
lappend leaf_roots [[[$block findBTerm host_clk] getNet] getName]
set cluster_size     8
set cluster_diameter 60

clock_tree_synthesis \
    -clk_nets $leaf_roots \
    -sink_clustering_enable \
    -sink_clustering_size $cluster_size \
    -sink_clustering_max_diameter $cluster_diameter \
    -distance_between_buffers 400 \
    -dont_use_dummy_load \
    -repair_clock_nets

report_cts -out_file [file join $::env(BUILD_DIR) reports cts_builder.txt]

# The builder moves the driver of each net that it builds to the root
# of its tree, which left a gate (drive 1) with up to 400 um of wire
# and 0.55 ns of delay. Each gate buffer goes back beside its gate.
#
# The builder may also clone a gate buffer for a far cluster and hang
# the copy on the gate's own net behind a long-wire buffer (run 029:
# 32 registers of operand_stage's mac0 gate 500 um away, 2.870 ns
# against a register mean of 1.815 ns). Every load of a gate's net but
# its buffer moves to the buffer's net, so that the gate drives one
# buffer beside it and the long wire starts at an sg13g2_buf_8.
set moved_loads 0
foreach entry $gate_sinks {
    set gate [[lindex $entry 0] getInst]
    set buffer_net [$block findNet [dict get $gate_roots [$gate getName]]]
    set buffer [[$buffer_net getFirstOutput] getInst]
    $buffer setLocation {*}[$gate getLocation]
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {![$iterm isInputSignal] || [$iterm getInst] eq $buffer} continue
        $iterm disconnect
        $iterm connect $buffer_net
        incr moved_loads
    }
}
note "cts: $moved_loads loads of clock gate nets moved behind their gate buffers"

# ------------------------------------------------------------------
# Tree nets across edge macros
# ------------------------------------------------------------------

source $::env(PROJECT_DIR)/flow/crossings.tcl
set clock_cuts 0
for {set round 1} {$round <= 3} {incr round} {
    set cut [macro_crossing_buffers tree clock sg13g2_buf_8]
    incr clock_cuts $cut
    if {$cut == 0} break
}
note "cts: $clock_cuts tree nets cut at the open end of an edge macro"

# ------------------------------------------------------------------
# Wide leaves
# ------------------------------------------------------------------

# The tree builder can leave a few registers of a leaf far apart (in
# release 1.2 one leaf of the wide decode gate spread over 343 um),
# whose wire then sets the clock slew. The registers within
# leaf_group_distance of the one nearest the leaf buffer stay on it,
# if that one lies within the same distance of the buffer (in run 025's
# placement the alu0 gate had a leaf whose only register lay 580 um
# from its buffer, at 227 ps of clock slew at the typical corner).
# The others are grouped by position, and each group gets a buffer of
# its own at its centroid, fed from the leaf's parent net so that it
# keeps the leaf's level, or from the leaf net itself when the parent
# has no room left.
set leaf_group_distance 150.0
set split_buffers 0

# A far group was fed from its leaf's parent net wherever that lay: in
# run 035's tree one register of operand_stage's alu0 gate, 1,400 um
# from its parent's driver, had its clock at 2.545 ns against 2.18 ns
# for the latest of the rest, which alone set the register spread at
# the tree. A group is now fed from the tree net of its own branch (the
# same gate, or any tap of the ungated tree) that costs least: the
# feed's distance at 0.25 ps/um (run 035: 0.35 ns for the 1,400 um)
# plus one buffer (0.12 ns) when the net is a leaf, since a buffer fed
# from a leaf runs a level late. Nets with no room left are passed
# over.
proc branch_root_of_net {net} {
    while {$net ne "NULL"} {
        if {[$net getName] in $::leaf_roots} {
            return [$net getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

proc feed_class {root} {
    return [expr {[string match clkbuf_tap_* $root] ? "taps" : $root}]
}

proc drives_register_now {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_register [$iterm getInst]]} {
            return 1
        }
    }
    return 0
}

set feed_candidates [dict create]
foreach net [clock_nets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    if {![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
    set root [branch_root_of_net $net]
    if {$root eq ""} continue
    dict lappend feed_candidates [feed_class $root] $net
}

proc best_feed {class x y fallback} {
    set best $fallback
    set best_cost 1e9
    if {![dict exists $::feed_candidates $class]} {
        return $fallback
    }
    foreach candidate [dict get $::feed_candidates $class] {
        if {[load_count $candidate] >= $::cluster_size} continue
        lassign [[$candidate getFirstOutput] getAvgXY] found dx dy
        set distance [expr {abs($dx / double($::dbu) - $x) + abs($dy / double($::dbu) - $y)}]
        set cost [expr {0.00025 * $distance + ([drives_register_now $candidate] ? 0.12 : 0.0)}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best $candidate
        }
    }
    return $best
}
foreach net [clock_nets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set leaf_buffer [$driver getInst]
    if {![string match sg13g2_buf_* [[$leaf_buffer getMaster] getName]]} continue
    set parent_net [[$leaf_buffer findITerm A] getNet]
    lassign [$driver getAvgXY] found driver_x driver_y
    set registers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![is_register [$iterm getInst]]} continue
        lassign [$iterm getAvgXY] found x y
        set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
        lappend registers [list $iterm [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $distance]
    }
    if {[llength $registers] == 0} continue
    set registers [lsort -real -index 3 $registers]
    lassign [lindex $registers 0] seed seed_x seed_y seed_distance
    set far {}
    foreach entry $registers {
        lassign $entry iterm x y
        if {$seed_distance > $leaf_group_distance
            || abs($x - $seed_x) + abs($y - $seed_y) > $leaf_group_distance} {
            lappend far $entry
        }
    }
    while {[llength $far]} {
        lassign [lindex $far 0] seed seed_x seed_y
        set members {}
        set rest {}
        foreach entry $far {
            lassign $entry iterm x y
            if {abs($x - $seed_x) + abs($y - $seed_y) <= $leaf_group_distance} {
                lappend members $entry
            } else {
                lappend rest $entry
            }
        }
        set far $rest
        set sum_x 0.0
        set sum_y 0.0
        foreach entry $members {
            lassign $entry iterm x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set count [llength $members]
        set fallback [expr {[load_count $parent_net] < $cluster_size ? $parent_net : $net}]
        set feed [best_feed [feed_class [branch_root_of_net $net]] \
            [expr {$sum_x / $count}] [expr {$sum_y / $count}] $fallback]
        set split_net [clock_buffer clkbuf_split_$split_buffers [[$leaf_buffer getMaster] getName] \
            [expr {$sum_x / $count}] [expr {$sum_y / $count}] $feed]
        foreach entry $members {
            set iterm [lindex $entry 0]
            $iterm disconnect
            $iterm connect $split_net
        }
        incr split_buffers
    }
}
note "cts: $split_buffers leaf groups more than $leaf_group_distance um from their leaf given a buffer of their own"

# ------------------------------------------------------------------
# Fanout of the tree nets
# ------------------------------------------------------------------

# A net over Liberty's limit of 8 has its loads split, by position,
# among new buffers of its driver's kind.
estimate_parasitics -placement
set fanout_splits 0
foreach net [clock_nets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $iterm $x $y]
    }
    if {[llength $loads] <= $cluster_size} continue
    set master [[$driver getInst] getMaster]
    set master_name [expr {[string match sg13g2_buf_* [$master getName]] ? [$master getName] : "sg13g2_buf_8"}]
    set groups [expr {([llength $loads] + $cluster_size - 1) / $cluster_size}]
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
        set location [list [expr {$sum_x / [llength $members] / $dbu}] [expr {$sum_y / [llength $members] / $dbu}]]
        set name clkbuf_fanout_$fanout_splits
        # insert_buffer appends a number to the names it is given, so
        # the new net is found from a load that it now drives.
        insert_buffer -buffer_cell $master_name -load_pins $pins -location $location \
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
# Arrivals
# ------------------------------------------------------------------

set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc late_arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL"} {
        return {}
    }
    return [sta::time_sta_ui [$path arrival]]
}

proc pin_arrival {iterm} {
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {[llength $pin] != 1} {
        return ""
    }
    return [late_arrival $pin]
}

# The tap or gate buffer net above a register, which names its branch
# The builder may clone a gate buffer onto the gate's own output net
# for a far cluster (run 028: operand_stage's mac0 gate), so a walk up
# that meets the gate takes the gate's branch.
proc branch_of {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        if {[$net getName] in $::leaf_roots} {
            return [$net getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[is_clock_gate $inst]} {
            if {[dict exists $::gate_roots [$inst getName]]} {
                return [dict get $::gate_roots [$inst getName]]
            }
            break
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

# Mean late arrival of the registers, and the mean and latest of each
# branch
proc branch_arrivals {} {
    set latest [dict create]
    set sums [dict create]
    set counts [dict create]
    set total 0.0
    set count 0
    foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[[[$iterm getInst] getMaster] isBlock]} continue
        set arrival [late_arrival $pin]
        set branch [branch_of $iterm]
        if {$arrival eq "" || $branch eq ""} continue
        if {![dict exists $latest $branch] || $arrival > [dict get $latest $branch]} {
            dict set latest $branch $arrival
        }
        dict set sums $branch [expr {([dict exists $sums $branch] ? [dict get $sums $branch] : 0.0) + $arrival}]
        dict incr counts $branch
        set total [expr {$total + $arrival}]
        incr count
    }
    set means [dict create]
    dict for {branch sum} $sums {
        dict set means $branch [expr {$sum / [dict get $counts $branch]}]
    }
    return [list [expr {$total / $count}] $means $latest]
}

# ------------------------------------------------------------------
# SRAM clocks
# ------------------------------------------------------------------

# Each SRAM gets a buffer, first fed from the tree net near it whose
# arrival brings the pins closest to the register mean. The buffer
# sits beside the driver of its feed, so that the wire to the SRAM
# loads the buffer and not the tree above registers (hung at the
# pins, it made two northwest taps 0.3 ns late). Its address and enable are launched, and its read
# data captured, by registers of the tree, so the feed is then moved
# by half the difference between the worst slack out of the SRAM and
# the worst slack into it, so that both paths get the same share of
# the cycle.

# A leaf net would give its registers the wire to the SRAM, and a net
# behind a clock gate would stop the SRAM with its unit.
proc drives_register {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_register [$iterm getInst]]} {
            return 1
        }
    }
    return 0
}

proc behind_gate {net} {
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
        if {[is_clock_gate $inst]} {
            return 1
        }
        set net [[$inst findITerm A] getNet]
    }
    return 0
}

# Only core_clk's tree may clock an SRAM. In run 029 program bank 0
# was fed from a leaf of host_clk, which the search did not tell apart.
proc on_core_tree {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [expr {[$bterm getName] eq "core_clk"}]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL"} {
            return 0
        }
        set net [$input getNet]
    }
    return 0
}

# The free tree net within reach of a point whose arrival, plus the
# delay of the SRAM's buffer, comes closest to the wanted arrival
proc sram_feed {x y wanted buffer_delay} {
    set reach [expr {400 * $::dbu}]
    set best {}
    foreach net [clock_nets] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set driver_inst [$driver getInst]
        if {![string match sg13g2_buf_* [[$driver_inst getMaster] getName]]} continue
        if {[string match clkbuf_sram_* [$driver_inst getName]]} continue
        if {[load_count $net] >= $::cluster_size || [drives_register $net]} continue
        lassign [$driver_inst getLocation] net_x net_y
        if {abs($net_x - $x) + abs($net_y - $y) > $reach} continue
        if {[behind_gate $net] || ![on_core_tree $net]} continue
        set arrival [pin_arrival $driver]
        if {$arrival eq ""} continue
        set miss [expr {abs($arrival + $buffer_delay - $wanted)}]
        if {$best eq "" || $miss < [lindex $best 1]} {
            set best [list $net $miss $arrival]
        }
    }
    return $best
}

# Worst setup slack into an SRAM's inputs and out of its outputs
proc sram_slacks {macro} {
    set worst_in 1e9
    set worst_out 1e9
    foreach pin [get_pins -of_objects [get_cells [$macro getName]]] {
        set name [get_property $pin lib_pin_name]
        if {[string match *CLK* $name]} continue
        set slack [get_property $pin slack_max]
        if {![string is double -strict $slack] || abs($slack) > 1e3} continue
        if {[get_property $pin direction] eq "input"} {
            set worst_in [expr {min($worst_in, $slack)}]
        } else {
            set worst_out [expr {min($worst_out, $slack)}]
        }
    }
    return [list $worst_in $worst_out]
}

# First feed, for the register mean
sta::find_timing_cmd 1
lassign [branch_arrivals] target means
set macros {}
foreach iterm $sram_clock_pins {
    dict lappend macros [$iterm getInst] $iterm
}
set sram_buffers {}
dict for {macro pins} $macros {
    lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
    # One sg13g2_buf_8 and its wire come on top of the net
    set best [sram_feed $pin_x $pin_y $target 0.2]
    if {$best eq ""} {
        puts "Error: no tree net within reach of the clock pins of [$macro getName]"
        exit 1
    }
    lassign $best net miss arrival
    set name clkbuf_sram_[string map {. _} [lindex [split [$macro getName] .] 0]]
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    set sram_net [clock_buffer $name sg13g2_buf_8 [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $net]
    foreach iterm $pins {
        $iterm connect $sram_net
    }
    dict set sram_buffers $macro [$block findInst $name]
}
estimate_parasitics -placement
sta::find_timing_cmd 1

# Feed moved for the slack balance
dict for {macro buffer} $sram_buffers {
    set pins [dict get $macros $macro]
    lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
    set input [$buffer findITerm A]
    set feed_arrival [pin_arrival [[$input getNet] getFirstOutput]]
    set clock_arrival [pin_arrival [lindex $pins 0]]
    lassign [sram_slacks $macro] worst_in worst_out
    set wanted [expr {$clock_arrival + ($worst_out - $worst_in) / 2}]
    lassign [sram_feed $pin_x $pin_y $wanted [expr {$clock_arrival - $feed_arrival}]] net miss arrival
    if {$net ne [$input getNet] && $miss < abs($clock_arrival - $wanted) - 0.05} {
        $input disconnect
        $input connect $net
        $buffer setLocation {*}[[[$net getFirstOutput] getInst] getLocation]
    }
    note [format "cts: %-22s slack in %.3f out %.3f ns, clock at %.3f ns, wanted %.3f, fed from %s" \
        [lindex [split [$macro getName] .] 0] $worst_in $worst_out $clock_arrival $wanted [[$input getNet] getName]]
}
estimate_parasitics -placement

# ------------------------------------------------------------------
# Branch balancing
# ------------------------------------------------------------------

# The leaves below each tap or gate have as many levels as its
# register count and spread need. A branch whose registers run early
# by more than half a buffer against the target gets one buffer in
# front of its tap or gate, round by round. The target is half a
# buffer above the mean of all registers before balancing, since the
# latest branch (the acs_unit gate, spread over the southeast arm)
# cannot be made earlier, and it is not moved on, or every round would
# lift it. A branch whose latest register would pass two buffers after
# the target is left to the leaf balancing below (run 026's placement:
# an alu_lane_1 leaf at 2.328 ns behind a gate delayed twice).
set gate_step 0.12
set balance_buffers 0
sta::find_timing_cmd 1
lassign [branch_arrivals] register_mean means
dict for {branch mean} $means {
    puts $report [format "branch %-32s mean %.3f ns" $branch $mean]
}
set target [expr {$register_mean + $gate_step / 2}]
note [format "cts: register mean before balancing %.3f ns, target %.3f ns" $register_mean $target]
for {set round 1} {$round <= 4} {incr round} {
    sta::find_timing_cmd 1
    lassign [branch_arrivals] mean_now means latest
    set added 0
    dict for {branch mean} $means {
        if {$target - $mean < $gate_step / 2} continue
        if {[dict get $latest $branch] + $gate_step > $target + 2 * $gate_step} continue
        set head [[[$block findNet $branch] getFirstOutput] getInst]
        if {[string match clkbuf_gate_* [$head getName]]} {
            set head [[[$head findITerm A] getNet] getFirstOutput]
            set head [$head getInst]
            set input [clock_pin $head]
        } else {
            set input [$head findITerm A]
        }
        set name clkbuf_balance_$balance_buffers
        insert_buffer -buffer_cell sg13g2_buf_4 \
            -load_pins [get_pins [$head getName]/[[$input getMTerm] getName]] \
            -buffer_name $name -net_name ${name}_net
        [$input getNet] setSigType CLOCK
        incr balance_buffers
        incr added
    }
    puts [format "balance round %d: register mean %.3f ns, %d branches delayed" $round $mean_now $added]
    if {$added == 0} break
    estimate_parasitics -placement
}
note "cts: $balance_buffers buffers in front of early taps and gates"

# ------------------------------------------------------------------
# Leaf balancing
# ------------------------------------------------------------------

# Within a branch, leaves hung on upper levels run early. The registers
# of a leaf whose latest arrival lies more than half a buffer ahead of
# the target get one sg13g2_buf_4 at their centroid, round by round.
# host_clk's own tree, built from its port over registers spread across
# the die, is balanced the same way against its own mean (run 029:
# 0.561 ns of spread at the slow corner, 2 to 5 levels).
proc clock_registers {clock} {
    set found {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[[[$iterm getInst] getMaster] isBlock]} continue
        set arrival [late_arrival $pin]
        if {$arrival eq ""} continue
        lappend found [list $pin $iterm $arrival]
    }
    return $found
}

sta::find_timing_cmd 1
set host_arrivals [lmap member [clock_registers host_clk] {lindex $member 2}]
set host_target [expr {[tcl::mathfunc::max {*}$host_arrivals] - $gate_step / 2}]
note [format "cts: host_clk registers %.3f to %.3f ns, target %.3f ns" \
    [tcl::mathfunc::min {*}$host_arrivals] [tcl::mathfunc::max {*}$host_arrivals] $host_target]

# The leaves of core_clk aim a whole buffer above the register mean, so
# that the earliest leaf ends within half a buffer of it: with the
# branches' target, the run 028 placement kept a spread of 0.502 ns.
set leaf_target [expr {$target + $gate_step / 2}]
set leaf_buffers 0
# core_clk's leaves get up to six rounds: a far group fed from an upper
# net near it runs early by more than three buffers (with three rounds,
# in a trial on run 035's placement, operand_stage.b_mac1[10] ended at
# 1.556 ns against a register median of 1.919 ns).
foreach {clock clock_target rounds} [list core_clk $leaf_target 6 host_clk $host_target 3] {
    for {set round 1} {$round <= $rounds} {incr round} {
        sta::find_timing_cmd 1
        set leaves [dict create]
        foreach member [clock_registers $clock] {
            dict lappend leaves [[[lindex $member 1] getNet] getName] $member
        }
        set added 0
        dict for {net_name members} $leaves {
            set latest [tcl::mathfunc::max {*}[lmap member $members {lindex $member 2}]]
            if {$clock_target - $latest < $gate_step / 2} continue
            set pins {}
            set sum_x 0.0
            set sum_y 0.0
            foreach member $members {
                lassign $member pin iterm arrival
                lappend pins $pin
                lassign [$iterm getAvgXY] found x y
                set sum_x [expr {$sum_x + $x / double($dbu)}]
                set sum_y [expr {$sum_y + $y / double($dbu)}]
            }
            set count [llength $members]
            set name clkbuf_leafdelay_$leaf_buffers
            insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins \
                -location [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] \
                -buffer_name $name -net_name ${name}_net
            [[lindex $members 0 1] getNet] setSigType CLOCK
            incr leaf_buffers
            incr added
        }
        puts [format "leaf round %d, %s: %d leaves delayed" $round $clock $added]
        if {$added == 0} break
        estimate_parasitics -placement
    }
}
note "cts: $leaf_buffers buffers in front of early leaves"

# ------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------

detailed_placement
check_placement -verbose

close $report
write_db $::env(BUILD_DIR)/cts_tree.odb
