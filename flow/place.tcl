# ------------------------------------------------------------------
# place.tcl     global placement, port buffers, repair, legalization
# ------------------------------------------------------------------

set input_db $::env(BUILD_DIR)/pdn.odb
source $::env(PROJECT_DIR)/flow/load.tcl

set block [ord::get_db_block]

# Fanout trees of the smallest buffer, which timing-driven placement
# builds and keeps, drove long nets at the slow corner with slews of
# 1.3 ns in the sign-off of run 013 (the operand bus b_mac0 into the
# MAC lane's E2 registers, -0.887 ns), so repair builds with the larger
# ones.
set_dont_use {sg13g2_buf_1}

# ------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------

# The global router's estimate steers the placer, with 30% of each
# layer held back for the detailed router.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.3
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Timing-driven mode buffers the design twice during placement, keeps
# those buffers and weights the critical nets. It raises its own
# density target on the way, so the units are packed tighter. The scan
# chains are stitched after placement and play no part here.
global_placement -density 0.60 -routability_driven -timing_driven -pad_left 1 -pad_right 1

# ------------------------------------------------------------------
# Shared tie cells
# ------------------------------------------------------------------

# The floorplan gives every tied pin its own tie cell, mostly the reset
# pins of flops that have no reset. Now that the loads are placed they
# are binned on a 40 um grid, and each bin takes one tie cell for up to
# eight loads, the kit's fanout limit. Kept cells and ports keep their
# own ties, and so do macro pins: shared, the ties in the crowded
# wide-table channel broke the macros' 0.38 ns slew limit.
proc share_ties {master_name pin_name} {
    set block [ord::get_db_block]
    set bin [expr {40 * [$block getDbUnitsPerMicron]}]
    set bins [dict create]
    set ties {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name || [$inst isDoNotTouch]} continue
        set net [[$inst findITerm $pin_name] getNet]
        if {$net eq "NULL" || [$net isDoNotTouch] || [llength [$net getBTerms]]} continue
        set loads {}
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {$load eq $inst} continue
            if {[[$load getMaster] isBlock] || [$load isDoNotTouch]} {
                set loads {}
                break
            }
            lappend loads $iterm
        }
        if {[llength $loads] == 0} continue
        lappend ties $inst
        foreach iterm $loads {
            lassign [[$iterm getInst] getLocation] x y
            dict lappend bins [list [expr {$x / $bin}] [expr {$y / $bin}]] $iterm
        }
    }
    set free $ties
    set kept 0
    dict for {key loads} $bins {
        for {set first 0} {$first < [llength $loads]} {incr first 8} {
            if {[llength $free] == 0} break
            set free [lassign $free tie]
            set net [[$tie findITerm $pin_name] getNet]
            set group [lrange $loads $first [expr {$first + 7}]]
            foreach iterm $group {
                if {[$iterm getNet] ne $net} {
                    $iterm disconnect
                    $iterm connect $net
                }
            }
            $tie setLocation {*}[[[lindex $group 0] getInst] getLocation]
            incr kept
        }
    }
    foreach tie $free {
        set net [[$tie findITerm $pin_name] getNet]
        odb::dbInst_destroy $tie
        if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
    puts "ties: [llength $ties] $master_name cells shared as $kept"
}

share_ties sg13g2_tiehi L_HI
share_ties sg13g2_tielo L_LO

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

# Chains are stitched by location once the flops have their places,
# and the scan_en tree is then built by the second repair pass below.
# The chain takes its next scan input from a flop's output net, so the
# kept nets that flops drive are released while it is stitched.
set kept_flop_nets {}
foreach net [$block getNets] {
    if {![$net isDoNotTouch]} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] isSequential]} {
        $net setDoNotTouch 0
        lappend kept_flop_nets $net
    }
}
source $::env(PROJECT_DIR)/flow/scan.tcl
foreach net $kept_flop_nets {
    $net setDoNotTouch 1
}

# ------------------------------------------------------------------
# ACS spare island
# ------------------------------------------------------------------

# The respin takes each compare-select's tie_in from a spare tie-high.
# The floorplan cannot know where the placer puts the compare-selects
# (run 013: over 500 um from the island under the survivor memory), so
# the ACS island trades places with the island nearest to the middle
# of the tie_in loads. The set of island places stays that of the
# floorplan, which proved every row point within reach of one.
# Moved alone, the ACS island left 261 cells beyond reach in run 014.
proc tie_in_centre {} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach cell [get_cells -filter "ref_name == sg13g2_tielo" acs_unit.*] {
        set name [get_full_name $cell]
        if {[string match acs_unit.acs_spare_island.* $name]} continue
        set net [[[sta::sta_to_db_inst $cell] findITerm L_LO] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            lassign [[$iterm getInst] getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
    }
    if {$count == 0} {
        puts "Error: no tie_in load in acs_unit"
        exit 1
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count]
}

# Lower left corner and centre of an island's cells
proc island_corner {insts} {
    set x1 {}
    set y1 {}
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
        set box [$inst getBBox]
        if {$x1 eq "" || [$box xMin] < $x1} {
            set x1 [$box xMin]
        }
        if {$y1 eq "" || [$box yMin] < $y1} {
            set y1 [$box yMin]
        }
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    return [list $x1 $y1 [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

proc move_island {insts dx dy} {
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set status [$inst getPlacementStatus]
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
        $inst setPlacementStatus $status
    }
}

set dbu [$block getDbUnitsPerMicron]
set islands [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^(spare_island_\d+)\.} $name -> island]} {
        dict lappend islands $island $inst
    } elseif {[string match acs_unit.acs_spare_island.* $name]} {
        dict lappend islands acs $inst
    }
}
set lane_islands [lrange [lsort -dictionary [dict keys [dict remove $islands acs]]] end-1 end]
lassign [tie_in_centre] target_x target_y tie_loads
lassign [island_corner [dict get $islands acs]] acs_x acs_y
set nearest {}
set nearest_distance {}
dict for {island insts} $islands {
    if {$island eq "acs" || $island in $lane_islands} continue
    lassign [island_corner $insts] x y centre_x centre_y
    set distance [expr {hypot($centre_x - $target_x, $centre_y - $target_y)}]
    if {$nearest_distance eq "" || $distance < $nearest_distance} {
        set nearest $island
        set nearest_distance $distance
    }
}
lassign [island_corner [dict get $islands $nearest]] other_x other_y
move_island [dict get $islands acs] [expr {$other_x - $acs_x}] [expr {$other_y - $acs_y}]
move_island [dict get $islands $nearest] [expr {$acs_x - $other_x}] [expr {$acs_y - $other_y}]
lassign [island_corner [dict get $islands acs]] x y centre_x centre_y
puts [format "place: ACS spare island traded places with %s, now at (%.1f, %.1f), %.1f um from the middle of %d tie_in loads" \
    $nearest [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}] \
    [expr {hypot($centre_x - $target_x, $centre_y - $target_y) / $dbu}] $tie_loads]

# ------------------------------------------------------------------
# Lane spare islands
# ------------------------------------------------------------------

# The respin's saturation flag takes the registered event of each MAC
# lane. The floorplan left the last two islands out of its proof of
# reach, and each now goes where its lane's event register was placed,
# so that the flag's inputs start within a few microns of a spare.
# Moves are whole sites and pairs of rows, which keeps each row's
# orientation, and the first free block on a widening ring is taken.
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_pair [expr {2 * [[$row getSite] getHeight]}]
set core [$block getCoreArea]

proc box_list {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set fixed_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "FIRM"} {
        lappend fixed_boxes [box_list [$inst getBBox]]
    }
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        lappend fixed_boxes [box_list [$blockage getBBox]]
    }
}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend fixed_boxes [box_list $box]
    }
}

proc block_free {x0 y0 x1 y1} {
    global core fixed_boxes
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
        return 0
    }
    foreach box $fixed_boxes {
        lassign $box box_x0 box_y0 box_x1 box_y1
        if {$x0 < $box_x1 && $x1 > $box_x0 && $y0 < $box_y1 && $y1 > $box_y0} {
            return 0
        }
    }
    return 1
}

foreach lane {0 1} island $lane_islands {
    set flop [lindex [lsearch -all -inline [lmap inst [$block getInsts] {$inst getName}] \
        mac_lane_$lane.saturation_registered*] 0]
    if {$flop eq ""} {
        puts "Error: no saturation register in mac_lane_$lane"
        exit 1
    }
    set flop_box [[$block findInst $flop] getBBox]
    set flop_x [expr {([$flop_box xMin] + [$flop_box xMax]) / 2}]
    set flop_y [expr {([$flop_box yMin] + [$flop_box yMax]) / 2}]
    set insts [dict get $islands $island]
    lassign [island_corner $insts] x y centre_x centre_y
    set x1 -1e18
    set y1 -1e18
    foreach inst $insts {
        set box [$inst getBBox]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    set width  [expr {$x1 - $x}]
    set height [expr {$y1 - $y}]
    set base_dx [expr {round(($flop_x - $centre_x) / double($site_width)) * $site_width}]
    set base_dy [expr {round(($flop_y - $centre_y) / double($row_pair)) * $row_pair}]
    set found 0
    for {set ring 0} {$ring <= 12 && !$found} {incr ring} {
        for {set step_y -$ring} {$step_y <= $ring && !$found} {incr step_y} {
            for {set step_x -$ring} {$step_x <= $ring && !$found} {incr step_x} {
                if {max(abs($step_x), abs($step_y)) != $ring} continue
                set dx [expr {$base_dx + $step_x * 20 * $site_width}]
                set dy [expr {$base_dy + $step_y * $row_pair}]
                if {[block_free [expr {$x + $dx}] [expr {$y + $dy}] [expr {$x + $dx + $width}] [expr {$y + $dy + $height}]]} {
                    set found 1
                }
            }
        }
    }
    if {!$found} {
        puts "Error: no free block for $island beside $flop"
        exit 1
    }
    move_island $insts $dx $dy
    lassign [island_corner $insts] x y centre_x centre_y
    lappend fixed_boxes [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
    puts [format "place: %s beside %s, centre (%.1f, %.1f), %.1f um from it" $island $flop \
        [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}] \
        [expr {(abs($centre_x - $flop_x) + abs($centre_y - $flop_y)) / $dbu}]]
}

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
write_db $::env(BUILD_DIR)/global_place.odb

# ------------------------------------------------------------------
# Nets across edge macros
# ------------------------------------------------------------------

source $::env(PROJECT_DIR)/flow/crossings.tcl
for {set round 1} {$round <= 3} {incr round} {
    if {[macro_crossing_buffers placed signal sg13g2_buf_4] == 0} break
}

# The buffers were added through the database, which leaves the
# resizer's parasitics stale (EST-0104), so they are estimated again.
estimate_parasitics -placement

# ------------------------------------------------------------------
# Port buffers and electrical repair
# ------------------------------------------------------------------

# Capture registers and spare islands were fixed for global placement.
# Repair may resize them, so they are legalized with the rest.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
    }
}

buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# buffer_ports passes over inputs held by case analysis, which still
# switch in the other mode.
foreach name {scan_en test_mode} {
    set net [[$block findBTerm $name] getNet]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] \
        -buffer_name ${name}_input -net_name ${name}_buffered
}

repair_design

# scan_en and test_mode are held by case analysis in both modes, so
# repair passes over their nets. They are released for one more pass.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

set slew_left   [sta::max_slew_violation_count]
set cap_left    [sta::max_capacitance_violation_count]
set fanout_left [sta::max_fanout_violation_count]
puts "repair: $slew_left slew, $cap_left capacitance, $fanout_left fanout violations left"

# ------------------------------------------------------------------
# Setup repair and legalization
# ------------------------------------------------------------------

# The margin leaves room for the clock tree and for legalization.
repair_setup_without_chains placed {estimate_parasitics -placement} -setup_margin 0.1

# Repair buffers follow the straight line between pins, so nets that
# it rebuilt across an edge macro are cut again.
for {set round 1} {$round <= 3} {incr round} {
    if {[macro_crossing_buffers repaired signal sg13g2_buf_4] == 0} break
}
estimate_parasitics -placement
repair_design

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns -max

# ------------------------------------------------------------------
# Supplies of the new cells
# ------------------------------------------------------------------

connect_supplies

set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            puts "Error: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
            incr floating
        }
    }
}
if {$floating} {
    exit 1
}
foreach net_name {VDD VSS} {
    check_power_grid -net $net_name -error_file $::env(BUILD_DIR)/reports/power_grid_placed_$net_name.rpt
}

write_db $::env(BUILD_DIR)/placed.odb
