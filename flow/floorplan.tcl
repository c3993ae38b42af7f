# ------------------------------------------------------------------
# floorplan.tcl     L outline, macros, regions, spares and pins
# ------------------------------------------------------------------

set input_db $::env(SYNTH_ODB)
source $::env(PROJECT_DIR)/flow/load.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {round($value * $::dbu)}]
}

# ------------------------------------------------------------------
# Kept cells
# ------------------------------------------------------------------

# Spare gates, tie cells and the ACS tie_in nets are kept as they are
# for the metal-only respin. Spare flops stay free for the tree.
set spare_cells [get_cells -filter "ref_name !~ sg13g2_dfrbp*" {spare_island_*.* acs_unit.acs_spare_island.*}]
set tie_in_cells {}
foreach cell [get_cells -filter "ref_name == sg13g2_tielo" acs_unit.*] {
    if {![string match acs_unit.acs_spare_island.* [get_full_name $cell]]} {
        lappend tie_in_cells $cell
    }
}
set_dont_touch $spare_cells
set_dont_touch $tie_in_cells
foreach cell [get_cells $tie_in_cells] {
    set_dont_touch [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
}

# ------------------------------------------------------------------
# Netlist clean-up
# ------------------------------------------------------------------

# Tie fanout is repaired ahead of remove_buffers, as one tie may
# feed several buffers that drive ports.
repair_tie_fanout -separation 0 [get_lib_pins -of_objects [get_lib_cells sg13g2_tielo] -filter "direction == output"]
repair_tie_fanout -separation 0 [get_lib_pins -of_objects [get_lib_cells sg13g2_tiehi] -filter "direction == output"]

remove_buffers

# Scan flops go in before the grid is built, where scan_replace
# crashes on this kit. The chains are stitched later.
set_dft_config -max_chains 8 -clock_mixing no_mix
scan_replace

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

set site_width 0.48
set row_height 3.78

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# L of three quarters of a 1.4:1 box, at 50% utilization
set target_utilization 0.50
set l_area [expr {($cell_area + $macro_area) / $target_utilization}]
set height [expr {sqrt($l_area / 0.75 / 1.4)}]

# The south row holds four 512x32 macros, two 80 um gaps and the
# 200 um system SRAM gap, with the east keep-out of the last one.
set sram_gap      200.0
set macro_gap      80.0
set x_width       416.64
set minimum_width [expr {4 * $x_width + 2 * $macro_gap + $sram_gap + 40.0}]
if {1.4 * $height < $minimum_width} {
    puts "floorplan: width raised to the south macro row, $minimum_width um"
    set height [expr {$minimum_width / 1.4}]
}

set height [expr {ceil($height / (2 * $row_height)) * 2 * $row_height}]
set width  [expr {ceil(1.4 * $height / (2 * $site_width)) * 2 * $site_width}]
set notch_x [expr {$width / 2}]
set notch_y [expr {$height / 2}]

set outline [list 0 0  $width 0  $width $notch_y  $notch_x $notch_y  $notch_x $height  0 $height]
initialize_floorplan -die_area $outline -core_area $outline -site CoreSite

set utilization [expr {($cell_area + $macro_area) / (0.75 * $width * $height)}]
puts [format "floorplan: box %.2f x %.2f um, L %.0f um2" $width $height [expr {0.75 * $width * $height}]]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
    $cell_area $macro_area [expr {100 * $utilization}]]

# ------------------------------------------------------------------
# Tracks and routing layers
# ------------------------------------------------------------------

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

# Pins are on the bottom edge, so R0 faces them south and MX north.
set wide_channel  70.0
set fetch_channel 145.0

set wide_height    118.78
set program_height 191.34
set wide_high_y [expr {$height - $wide_height}]
set wide_low_y  [expr {$wide_high_y - $wide_channel - $wide_height}]
set program_y   [expr {$wide_low_y - $fetch_channel - $program_height}]
set survivor_x  [expr {$width - 419.95}]
set survivor_y  [expr {$notch_y - 136.97}]

set x1_x [expr {$x_width + $macro_gap}]
set y0_x [expr {$x1_x + $x_width + $sram_gap}]
set y1_x [expr {$y0_x + $x_width + $macro_gap}]

set macro_plan [dict create \
    x_memory_bank0       [list 0.0          0.0           MX] \
    x_memory_bank1       [list $x1_x        0.0           MX] \
    y_memory_bank0       [list $y0_x        0.0           MX] \
    y_memory_bank1       [list $y1_x        0.0           MX] \
    survivor_memory      [list $survivor_x  $survivor_y   R0] \
    wide_table_high      [list 0.0          $wide_high_y  R0] \
    wide_table_low       [list 0.0          $wide_low_y   MX] \
    program_memory_bank0 [list 0.0          $program_y    MX] \
    program_memory_bank1 [list $x1_x        $program_y    MX]]

set macros [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]
if {[llength $macros] != [dict size $macro_plan]} {
    puts "Error: [llength $macros] macros in the netlist, [dict size $macro_plan] planned"
    exit 1
}
foreach cell $macros {
    set name [get_full_name $cell]
    set wrapper [lindex [split $name .] 0]
    if {![dict exists $macro_plan $wrapper]} {
        puts "Error: macro $name has no place in the plan"
        exit 1
    }
    lassign [dict get $macro_plan $wrapper] x y orientation
    set x [expr {round($x / 0.005) * 0.005}]
    set y [expr {round($y / 0.005) * 0.005}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [sta::sta_to_db_inst $cell] setPlacementStatus FIRM
}

# Each macro lies inside the L, overlaps no other and faces its
# pins north or south. The checker repeats this on the placed design.
proc inside_outline {box} {
    global width height notch_x notch_y dbu
    if {[$box xMin] < 0 || [$box yMin] < 0} { return 0 }
    if {[$box xMax] > [um $width] || [$box yMax] > [um $height]} { return 0 }
    if {[$box xMax] > [um $notch_x] && [$box yMax] > [um $notch_y]} { return 0 }
    return 1
}

set placed_macros {}
foreach cell $macros {
    set inst [sta::sta_to_db_inst $cell]
    set box [$inst getBBox]
    if {![inside_outline $box]} {
        puts "Error: [$inst getName] lies outside the L"
        exit 1
    }
    if {[$inst getOrient] ni {R0 MX}} {
        puts "Error: [$inst getName] is [$inst getOrient]"
        exit 1
    }
    foreach other $placed_macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            puts "Error: [$inst getName] overlaps [$other getName]"
            exit 1
        }
    }
    lappend placed_macros $inst
}

# ------------------------------------------------------------------
# Keep-outs, rows and blockages
# ------------------------------------------------------------------

# 15 um on the pin edge for pin access, 40 um on the other edges.
set pin_keepout   15.0
set other_keepout 40.0

cut_rows -halo_width_x 0 -halo_width_y 0

foreach inst $placed_macros {
    set box [$inst getBBox]
    set south $other_keepout
    set north $other_keepout
    if {[$inst getOrient] eq "R0"} {
        set south $pin_keepout
    } else {
        set north $pin_keepout
    }
    set x0 [expr {max(0, [$box xMin] - [um $other_keepout])}]
    set y0 [expr {max(0, [$box yMin] - [um $south])}]
    set x1 [expr {min([um $width], [$box xMax] + [um $other_keepout])}]
    set y1 [expr {min([um $height], [$box yMax] + [um $north])}]
    odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}

# The row under the notch's horizontal edge has its top rail on that
# edge, where the grid stops, so cells east of the inner corner stay
# off it.
odb::dbBlockage_create $block [um $notch_x] [um [expr {$notch_y - $row_height}]] [um $width] [um $notch_y]

# Soft blockages in the gaps that hold no logic
proc gap_between {left right} {
    set left_box  [[$::block findInst $left] getBBox]
    set right_box [[$::block findInst $right] getBBox]
    set blockage [odb::dbBlockage_create $::block [$left_box xMax] [$left_box yMin] \
        [$right_box xMin] [$left_box yMax]]
    $blockage setSoft
}
gap_between x_memory_bank0.macro       x_memory_bank1.macro
gap_between y_memory_bank0.macro       y_memory_bank1.macro
gap_between program_memory_bank0.macro program_memory_bank1.macro

# ------------------------------------------------------------------
# Capture registers
# ------------------------------------------------------------------

# Each macro output drives one capture register, which is fixed in the
# first rows beyond the pin-edge keep-out, as close to its pin as the
# rows allow.
proc row_orientation {y} {
    foreach row [$::block getRows] {
        if {[[$row getBBox] yMin] == $y} {
            return [$row getOrient]
        }
    }
    error "no row at y = $y"
}

set capture_bands {}
set capture_count 0
foreach inst $placed_macros {
    set box [$inst getBBox]
    set row_step [um $row_height]
    if {[$inst getOrient] eq "MX"} {
        set first_row [expr {int(ceil(([$box yMax] + [um $pin_keepout]) / double($row_step))) * $row_step}]
        set direction 1
    } else {
        set first_row [expr {int(floor(([$box yMin] - [um $pin_keepout]) / double($row_step)) - 1) * $row_step}]
        set direction -1
    }

    set targets {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
        lassign [$iterm getAvgXY] found pin_x pin_y
        foreach sink [[$iterm getNet] getITerms] {
            set register [$sink getInst]
            if {[[$sink getMTerm] getName] ne "D"} continue
            if {![string match sg13g2_*df* [[$register getMaster] getName]]} continue
            lappend targets [list $pin_x $register]
        }
    }

    # Registers are dealt to rows in turn, then pushed apart along each
    # row, first to the right and then back from the row's end.
    set targets [lsort -integer -index 0 $targets]
    set total_width 0
    foreach target $targets {
        incr total_width [[[lindex $target 1] getMaster] getWidth]
    }
    set band_rows [expr {int(ceil($total_width / (0.8 * ([$box xMax] - [$box xMin]))))}]
    set site [um $site_width]
    set box_start [$box xMin]
    for {set row 0} {$row < $band_rows} {incr row} {
        set members {}
        for {set index $row} {$index < [llength $targets]} {incr index $band_rows} {
            lappend members [lindex $targets $index]
        }
        set positions {}
        set cursor [expr {($box_start + $site - 1) / $site * $site}]
        foreach member $members {
            lassign $member pin_x register
            set register_width [[$register getMaster] getWidth]
            set x [expr {round(($pin_x - $register_width / 2) / double($site)) * $site}]
            set x [expr {max($x, $cursor)}]
            lappend positions $x
            set cursor [expr {$x + $register_width}]
        }
        set limit [expr {[$box xMax] / $site * $site}]
        for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
            set register [lindex $members $index 1]
            set register_width [[$register getMaster] getWidth]
            set x [expr {min([lindex $positions $index], $limit - $register_width)}]
            lset positions $index $x
            set limit $x
        }
        if {[lindex $positions 0] < $box_start} {
            puts "Error: no room for the capture registers of [$inst getName]"
            exit 1
        }
        set y [expr {$first_row + $direction * $row * $row_step}]
        foreach member $members x $positions {
            set register [lindex $member 1]
            $register setOrient [row_orientation $y]
            $register setLocation $x $y
            $register setPlacementStatus FIRM
            incr capture_count
        }
    }
    set last_row [expr {$first_row + $direction * ($band_rows - 1) * $row_step}]
    set capture_bottom [expr {min($first_row, $last_row)}]
    set capture_top [expr {max($first_row, $last_row) + $row_step}]
    lappend capture_bands [list [$box xMin] $capture_bottom [$box xMax] $capture_top]
}
puts "floorplan: $capture_count capture registers fixed at their macro pins"

# ------------------------------------------------------------------
# Channel regions
# ------------------------------------------------------------------

# Registers of the channel logic are fenced into their channel, so the
# capture registers stay at the macro pins.
proc fence {name box cells} {
    if {[llength $cells] == 0} {
        puts "floorplan: $name holds no cells and is left out"
        return 0
    }
    set region [odb::dbRegion_create $::block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region {*}$box
    set count 0
    foreach cell $cells {
        $region addInst [sta::sta_to_db_inst $cell]
        incr count
    }
    puts "floorplan: $name holds $count cells"
    return $count
}

proc registers_of {patterns} {
    set found {}
    foreach pattern $patterns {
        foreach cell [get_cells -quiet -filter "ref_name =~ sg13g2_*df*" $pattern] {
            if {[[sta::sta_to_db_inst $cell] getPlacementStatus] ne "FIRM"} {
                lappend found $cell
            }
        }
    }
    return $found
}

set wide_low_box  [[$block findInst wide_table_low.macro] getBBox]
set wide_high_box [[$block findInst wide_table_high.macro] getBBox]
set wide_box [list [$wide_low_box xMin] [expr {[$wide_low_box yMax] + [um $pin_keepout]}] \
    [$wide_low_box xMax] [expr {[$wide_high_box yMin] - [um $pin_keepout]}]]
fence wide_channel $wide_box [registers_of {wide_table_low.* wide_table_high.*}]

set program_box [[$block findInst program_memory_bank1.macro] getBBox]
set fetch_box [list 0 [expr {[$program_box yMax] + [um $pin_keepout]}] \
    [$program_box xMax] [expr {[$wide_low_box yMin] - [um $other_keepout]}]]
set count [fence fetch_channel $fetch_box [registers_of {program_memory_bank*.* program_control.*}]]
if {$count == 0} {
    puts "Error: no fetch register found"
    exit 1
}

set x1_box [[$block findInst x_memory_bank1.macro] getBBox]
set y0_box [[$block findInst y_memory_bank0.macro] getBBox]
set dma_box [list [expr {[$x1_box xMax] + [um $other_keepout]}] 0 \
    [expr {[$y0_box xMin] - [um $other_keepout]}] [expr {[$x1_box yMax] + [um $pin_keepout]}]]
fence sram_channel $dma_box [registers_of {dma_engine.*}]

# ------------------------------------------------------------------
# Spare islands
# ------------------------------------------------------------------

# Islands sit on a grid over the free part of the L. Candidate points
# on a 20 um grid are grouped by k-means, whose centres spread the
# islands evenly over the logic. Each island is then packed into a
# block of rows at the nearest free point and fixed there.
set island_width 40.0
set island_rows  4

set blocked_boxes {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend blocked_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend blocked_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
lappend blocked_boxes {*}$capture_bands

proc free_box {x y} {
    global notch_x notch_y width blocked_boxes island_width island_rows
    set x1 [expr {$x + $island_width}]
    set y1 [expr {$y + $island_rows * 3.78}]
    if {$x1 > $width || $y1 > 2 * $notch_y} { return 0 }
    if {$x1 > $notch_x && $y1 > $notch_y} { return 0 }
    foreach box $blocked_boxes {
        lassign $box box_x0 box_y0 box_x1 box_y1
        if {[um $x] < $box_x1 && $box_x0 < [um $x1] && [um $y] < $box_y1 && $box_y0 < [um $y1]} {
            return 0
        }
    }
    return 1
}

set points {}
for {set y 0.0} {$y < $height} {set y [expr {$y + 18.9}]} {
    for {set x 0.0} {$x < $width} {set x [expr {$x + 20.16}]} {
        set row_y [expr {floor($y / 3.78) * 3.78}]
        if {[free_box $x $row_y]} {
            lappend points [list $x $row_y]
        }
    }
}

set island_names {}
foreach cell [get_cells spare_island_*.*] {
    set island [lindex [split [get_full_name $cell] .] 0]
    if {$island ni $island_names} {
        lappend island_names $island
    }
}
set island_names [lsort $island_names]
set island_count [llength $island_names]

set step [expr {[llength $points] / $island_count}]
set centres {}
for {set index 0} {$index < $island_count} {incr index} {
    lappend centres [lindex $points [expr {$index * $step + $step / 2}]]
}
for {set pass 0} {$pass < 30} {incr pass} {
    set sums [lrepeat $island_count {0.0 0.0 0}]
    foreach point $points {
        lassign $point x y
        set best 0
        set best_distance 1e12
        for {set index 0} {$index < $island_count} {incr index} {
            lassign [lindex $centres $index] cx cy
            set distance [expr {($x - $cx) ** 2 + ($y - $cy) ** 2}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
        }
        lassign [lindex $sums $best] sx sy n
        lset sums $best [list [expr {$sx + $x}] [expr {$sy + $y}] [incr n]]
    }
    set centres {}
    foreach sum $sums {
        lassign $sum sx sy n
        lappend centres [list [expr {$sx / max($n, 1)}] [expr {$sy / max($n, 1)}]]
    }
}

proc nearest_free {x y} {
    set best {}
    set best_distance 1e12
    foreach point $::points {
        lassign $point px py
        set distance [expr {($x - $px) ** 2 + ($y - $py) ** 2}]
        if {$distance < $best_distance} {
            set best $point
            set best_distance $distance
        }
    }
    return $best
}

# Cells go left to right into the rows of the block, each row taking
# the orientation of the site row under it.
proc pack_island {name cells x y} {
    global block island_width
    set row_y [um $y]
    set x_start [um $x]
    set x_end [um [expr {$x + $island_width}]]
    set cursor $x_start
    set row_orient [row_orientation $row_y]
    foreach cell $cells {
        set inst [sta::sta_to_db_inst $cell]
        set cell_width [[$inst getMaster] getWidth]
        if {$cursor + $cell_width > $x_end} {
            set cursor $x_start
            set row_y [expr {$row_y + [um 3.78]}]
            set row_orient [row_orientation $row_y]
        }
        $inst setOrient $row_orient
        $inst setLocation $cursor $row_y
        $inst setPlacementStatus FIRM
        set cursor [expr {$cursor + $cell_width}]
    }
    puts [format "floorplan: %s of %d cells at (%.1f, %.1f) um" $name [llength $cells] $x $y]
}

foreach island $island_names centre $centres {
    set point [nearest_free {*}$centre]
    set points [lsearch -all -inline -not -exact $points $point]
    pack_island $island [get_cells $island.*] {*}$point
}

# The ACS island sits under the survivor memory, beside the ACS logic.
set survivor_box [[$block findInst survivor_memory.macro] getBBox]
set acs_x [expr {([$survivor_box xMin] + [$survivor_box xMax]) / 2.0 / $dbu - $island_width / 2}]
set acs_y [expr {[$survivor_box yMin] / double($dbu) - $pin_keepout - 20.0}]
pack_island acs_spare_island [get_cells acs_unit.acs_spare_island.*] {*}[nearest_free $acs_x $acs_y]

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

# Pins on the north and south edges are on Metal2, those on the east
# and west edges on Metal3, each on a routing track.
proc edge_pins {ports edge start pitch} {
    global width height notch_x notch_y
    set names {}
    foreach port [get_ports $ports] {
        lappend names [get_full_name $port]
    }
    set position $start
    foreach port [lsort -dictionary $names] {
        switch $edge {
            west  { set layer Metal3; set size {1.0 0.2}; set location [list 0.5 $position] }
            east  { set layer Metal3; set size {1.0 0.2}; set location [list [expr {$width - 0.5}] $position] }
            notch_east { set layer Metal3; set size {1.0 0.2}; set location [list [expr {$notch_x - 0.5}] $position] }
            south { set layer Metal2; set size {0.2 1.0}; set location [list $position 0.5] }
            notch_north { set layer Metal2; set size {0.2 1.0}; set location [list $position [expr {$notch_y - 0.5}]] }
        }
        if {$layer eq "Metal3"} {
            lset location 1 [expr {round([lindex $location 1] / 0.42) * 0.42}]
        } else {
            lset location 0 [expr {round([lindex $location 0] / 0.48) * 0.48}]
        }
        place_pin -pin_name $port -layer $layer -location $location -pin_size $size -placed_status
        set position [expr {$position + $pitch}]
    }
}

# host packets, host clock and reset on the west edge of the middle band
set band_bottom [expr {$program_height + $pin_keepout}]
set host_ports {host_clk host_rst_n host_in_* host_out_*}
set host_count [llength [get_ports $host_ports]]
set host_pitch 3.36
set host_start [expr {($band_bottom + $notch_y) / 2 - $host_count * $host_pitch / 2}]
edge_pins $host_ports west $host_start $host_pitch

# system SRAM in the gap between X1 and Y0
set sram_count [llength [get_ports sram_*]]
set sram_pitch 1.92
set sram_start [expr {([$x1_box xMax] + [$y0_box xMin]) / 2.0 / $dbu - $sram_count * $sram_pitch / 2}]
edge_pins sram_* south $sram_start $sram_pitch

# samples on the notch vertical edge, above the inner corner
edge_pins dfe_* notch_east [expr {$notch_y + 40.0}] 3.36

# core clock and reset at the inner corner, events beside them
edge_pins {core_clk core_rst_n} notch_north [expr {$notch_x + 10.0}] 3.84
edge_pins evt_out* notch_north [expr {$notch_x + 40.0}] 3.84

# test ports on the east edge of the south strip
set test_ports {scan_en test_mode scan_in* scan_out*}
set test_count [llength [get_ports $test_ports]]
set test_start [expr {($band_bottom + $survivor_y - $other_keepout) / 2 - $test_count * 3.36 / 2}]
edge_pins $test_ports east $test_start 3.36

set unplaced 0
foreach bterm [$block getBTerms] {
    set placed 0
    foreach pin [$bterm getBPins] {
        if {[$pin getPlacementStatus] ne "NONE"} { set placed 1 }
    }
    if {!$placed} {
        puts "Error: port [$bterm getName] has no place"
        incr unplaced
    }
}
if {$unplaced} {
    exit 1
}

write_db $::env(BUILD_DIR)/floorplan.odb
