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

# The respin's saturation flag taps the lanes' registered events and
# the clear decode, and replaces the tie that STATUS bit 9 reads.
# Without dont_touch, tie repair and buffer removal merge these nets
# into others and the respin cannot find them.
set respin_nets [get_nets -quiet {mac0_saturated mac1_saturated saturation_clear saturation_flag_tie.tied_low}]
set respin_tie  [get_cells -quiet saturation_flag_tie.*]
if {[llength $respin_nets] != 4 || [llength $respin_tie] != 1} {
    puts "Error: [llength $respin_nets] of 4 respin nets and [llength $respin_tie] of 1 tie cell found"
    exit 1
}
set_dont_touch $respin_nets
set_dont_touch $respin_tie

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
# scan_replace passes over a flop whose output net is dont_touch, so
# the lanes' saturation nets are released for it.
set saturation_nets [get_nets {mac0_saturated mac1_saturated}]
unset_dont_touch $saturation_nets
set_dft_config -max_chains 8 -clock_mixing no_mix
scan_replace
set_dont_touch $saturation_nets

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

# The outline is release 1.2's, which the chip holds for this block:
# 2,497.92 x 1,784.16 um (2602 sites by 236 rows), the L being three
# quarters of it. Release 1.2 derived it from its cell area at 50%
# utilization; the 130 MHz grade keeps it, since it drops into the same
# place on the chip (the specification's die-area goal is 4,456,000 to
# 4,457,500 um2). The south row still needs four 512x32 macros, two
# 80 um gaps, the 200 um system SRAM gap and the last keep-out.
set width  2497.92
set height 1784.16
set sram_gap      200.0
set macro_gap      80.0
set x_width       416.64
set minimum_width [expr {4 * $x_width + 2 * $macro_gap + $sram_gap + 40.0}]
if {$width < $minimum_width} {
    error "floorplan: the outline is $width um wide, the south macro row needs $minimum_width um"
}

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

set track_x 0.48
set track_y 0.42
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_x -y_offset 0 -y_pitch $track_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

# Pins are on the bottom edge, so R0 faces them south and MX north.
# The wide channel carries the capture banks' outputs and the table's
# write data east to its open end on Metal3 and Metal5. At 70 um its
# mouth overflowed in global routing, so it takes 20 um from the fetch
# channel.
set wide_channel  90.0
set fetch_channel 125.0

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

# Shift that puts the signal pins of a placed macro across a
# horizontal track, or 0 where they already lie across one. The pins
# of one macro stand in one row on one edge.
proc pin_row_shift {inst} {
    global dbu track_y
    set rows {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set box [$iterm getBBox]
        lappend rows [list [$box yMin] [$box yMax]]
    }
    set rows [lsort -unique $rows]
    if {[llength $rows] != 1} {
        puts "Error: [$inst getName] has its signal pins in [llength $rows] rows"
        exit 1
    }
    lassign [lindex $rows 0] low high
    set low  [expr {$low / double($dbu)}]
    set high [expr {$high / double($dbu)}]
    if {ceil($low / $track_y - 1e-6) * $track_y <= $high + 1e-6} {
        return 0
    }
    # The nearer track, and the lower one at equal distance, so that a
    # macro at the top edge stays inside the outline.
    set centre [expr {($low + $high) / 2}]
    set down [expr {floor($centre / $track_y) * $track_y - $centre}]
    set up   [expr {ceil($centre / $track_y) * $track_y - $centre}]
    if {abs($up) < abs($down) - 1e-6} {
        return $up
    }
    return $down
}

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
    # The SRAM pins stand on a 0.51 um pitch, so about half of them miss
    # the Metal2 tracks in x, and the router can reach those only along
    # a horizontal track through the pin. The pin row is therefore put
    # on one, by a shift of at most half a track pitch. Without it the
    # wide tables' 2 x 157 such pins had no access point on the grid
    # (DRT-0418).
    set shift [pin_row_shift [sta::sta_to_db_inst $cell]]
    if {$shift != 0} {
        set inst [sta::sta_to_db_inst $cell]
        lassign [$inst getLocation] origin_x origin_y
        $inst setPlacementStatus PLACED
        $inst setLocation $origin_x [expr {$origin_y + [um $shift]}]
        puts [format "floorplan: %s moved %+.3f um to put its pin row on a horizontal track" $name $shift]
    }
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

    # The tie cells of the macro's pins go in the rows beyond the band,
    # packed along each row from their pins, and are fixed there too.
    set tie_targets {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} continue
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} continue
        set tie [$driver getInst]
        if {[[$tie getMaster] getName] ni {sg13g2_tielo sg13g2_tiehi} || [$tie isDoNotTouch]} continue
        if {[$tie getPlacementStatus] eq "FIRM"} continue
        lassign [$iterm getAvgXY] found pin_x pin_y
        lappend tie_targets [list $pin_x $tie]
    }
    set tie_targets [lsort -integer -index 0 $tie_targets]
    set row $band_rows
    set row_start [expr {($box_start + $site - 1) / $site * $site}]
    set cursor $row_start
    foreach target $tie_targets {
        lassign $target pin_x tie
        set tie_width [[$tie getMaster] getWidth]
        set x [expr {max(round(($pin_x - $tie_width / 2) / double($site)) * $site, $cursor)}]
        if {$x + $tie_width > [$box xMax]} {
            incr row
            set x $row_start
        }
        set y [expr {$first_row + $direction * $row * $row_step}]
        $tie setOrient [row_orientation $y]
        $tie setLocation $x $y
        $tie setPlacementStatus FIRM
        set cursor [expr {$x + $tie_width}]
    }
    if {[llength $tie_targets]} {
        set band_rows [expr {$row + 1}]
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
# A region also takes the tie cells of the macro pins that face it, so
# that they stay at their pins and off the channel's open end.
proc fence {name box cells} {
    if {[llength $cells] == 0} {
        puts "Error: $name holds no cells"
        exit 1
    }
    set region [odb::dbRegion_create $::block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region {*}$box
    set count 0
    foreach cell $cells {
        $region addInst [sta::sta_to_db_inst $cell]
        incr count
    }

    lassign $box x0 y0 x1 y1
    set reach [um 16.0]
    set ties 0
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ni {sg13g2_tielo sg13g2_tiehi} || [$inst isDoNotTouch]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                if {![[[$load getInst] getMaster] isBlock]} continue
                lassign [$load getAvgXY] found x y
                if {$x >= $x0 && $x <= $x1 && $y >= $y0 - $reach && $y <= $y1 + $reach} {
                    $region addInst $inst
                    incr ties
                    break
                }
            }
        }
    }
    puts "floorplan: $name holds $count cells and $ties macro-pin tie cells"
    return $count
}

proc registers_of {patterns} {
    set found {}
    foreach pattern $patterns {
        foreach cell [get_cells -quiet -filter "ref_name =~ sg13g2_*df*" $pattern] {
            lappend found $cell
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

# Every row point that can hold logic, the channels and capture bands
# included, must lie within 150 um of an island centre. k-means spreads
# islands by the mean distance and leaves the channels out of reach, so
# the islands start at the points farthest from those already placed,
# and each then moves to the centre of the smallest circle around the
# points nearest to it. An island in a channel region joins the region.
set island_width  40.0
set island_height [expr {4 * $row_height}]
set island_reach  150.0

proc microns {box} {
    set scale [expr {1.0 / $::dbu}]
    return [list [expr {[$box xMin] * $scale}] [expr {[$box yMin] * $scale}] \
        [expr {[$box xMax] * $scale}] [expr {[$box yMax] * $scale}]]
}

set hard_boxes {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        lappend hard_boxes [microns [$blockage getBBox]]
    }
}
set capture_boxes {}
foreach band $capture_bands {
    lappend capture_boxes [lmap value $band {expr {$value / double($dbu)}}]
}
set region_boxes {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend region_boxes [list [$region getName] {*}[microns $box]]
    }
}

# Free stretches of each row, as {y x0 x1} with y at the row centre
set segments {}
foreach row [$block getRows] {
    lassign [microns [$row getBBox]] x0 y0 x1 y1
    set spans [list [list $x0 $x1]]
    foreach box $hard_boxes {
        lassign $box box_x0 box_y0 box_x1 box_y1
        if {$box_y0 >= $y1 || $box_y1 <= $y0} continue
        set kept {}
        foreach span $spans {
            lassign $span span_x0 span_x1
            if {$box_x1 <= $span_x0 || $box_x0 >= $span_x1} {
                lappend kept $span
                continue
            }
            if {$box_x0 > $span_x0} { lappend kept [list $span_x0 $box_x0] }
            if {$box_x1 < $span_x1} { lappend kept [list $box_x1 $span_x1] }
        }
        set spans $kept
    }
    foreach span $spans {
        lappend segments [list [expr {($y0 + $y1) / 2}] {*}$span]
    }
}

# Points spread over the stretches of every stride-th row, so that no
# point of a stretch lies more than step / 2 from one of them
proc reach_points {step stride} {
    set points {}
    foreach segment $::segments {
        lassign $segment y x0 x1
        if {int(floor($y / $::row_height)) % $stride} continue
        set count [expr {max(1, int(ceil(($x1 - $x0) / $step)))}]
        set pitch [expr {($x1 - $x0) / $count}]
        for {set index 0} {$index < $count} {incr index} {
            lappend points [list [expr {$x0 + ($index + 0.5) * $pitch}] $y]
        }
    }
    return $points
}

# A block fits where it has rows, crosses no keep-out, capture band or
# other island, and lies wholly inside a channel region or outside all.
proc island_fits {x y taken} {
    global width height notch_x notch_y hard_boxes capture_boxes region_boxes island_width island_height
    set x1 [expr {$x + $island_width}]
    set y1 [expr {$y + $island_height}]
    if {$x < 0 || $y < 0 || $x1 > $width || $y1 > $height + 0.001} { return 0 }
    if {$x1 > $notch_x && $y1 > $notch_y} { return 0 }
    foreach box [concat $hard_boxes $capture_boxes $taken] {
        lassign $box box_x0 box_y0 box_x1 box_y1
        if {$x < $box_x1 - 0.001 && $box_x0 < $x1 - 0.001 && $y < $box_y1 - 0.001 && $box_y0 < $y1 - 0.001} {
            return 0
        }
    }
    foreach region $region_boxes {
        lassign $region name box_x0 box_y0 box_x1 box_y1
        if {$x >= $box_x1 || $box_x0 >= $x1 || $y >= $box_y1 || $box_y0 >= $y1} continue
        if {$x < $box_x0 - 0.001 || $x1 > $box_x1 + 0.001 || $y < $box_y0 - 0.001 || $y1 > $box_y1 + 0.001} {
            return 0
        }
    }
    return 1
}

set search_steps {}
for {set column -50} {$column <= 50} {incr column} {
    for {set row -30} {$row <= 30} {incr row} {
        set dx [expr {$column * 5 * $site_width}]
        set dy [expr {$row * $row_height}]
        lappend search_steps [list [expr {hypot($dx, $dy)}] $dx $dy]
    }
}
set search_steps [lsort -real -index 0 $search_steps]

# Lower-left corner of the free block whose centre is nearest (x, y)
proc nearest_fit {x y taken} {
    global site_width row_height island_width island_height island_offset search_steps
    set x0 [expr {round(($x - [lindex $island_offset 0]) / $site_width) * $site_width}]
    set y0 [expr {round(($y - [lindex $island_offset 1]) / $row_height) * $row_height}]
    foreach step $search_steps {
        lassign $step distance dx dy
        if {[island_fits [expr {$x0 + $dx}] [expr {$y0 + $dy}] $taken]} {
            return [list [expr {$x0 + $dx}] [expr {$y0 + $dy}]]
        }
    }
    puts "Error: no room for a spare island near ($x, $y)"
    exit 1
}

proc block_box {corner} {
    lassign $corner x y
    return [list $x $y [expr {$x + $::island_width}] [expr {$y + $::island_height}]]
}

proc block_centre {corner} {
    lassign $corner x y
    lassign $::island_offset dx dy
    return [list [expr {$x + $dx}] [expr {$y + $dy}]]
}

proc farthest_distance {points centres} {
    set farthest 0.0
    foreach point $points {
        lassign $point x y
        set best 1e18
        foreach centre $centres {
            lassign $centre cx cy
            set best [expr {min($best, ($x - $cx) * ($x - $cx) + ($y - $cy) * ($y - $cy))}]
        }
        set farthest [expr {max($farthest, $best)}]
    }
    return [expr {sqrt($farthest)}]
}

# Centre of the smallest circle around the points, after Badoiu and
# Clarkson, from the points in the outer half only
proc enclosing_centre {points x y} {
    set far 0.0
    foreach point $points {
        lassign $point px py
        set far [expr {max($far, hypot($px - $x, $py - $y))}]
    }
    set outer {}
    foreach point $points {
        lassign $point px py
        if {hypot($px - $x, $py - $y) > 0.5 * $far} {
            lappend outer $point
        }
    }
    for {set step 1} {$step <= 50} {incr step} {
        set far -1.0
        foreach point $outer {
            lassign $point px py
            set distance [expr {($px - $x) * ($px - $x) + ($py - $y) * ($py - $y)}]
            if {$distance > $far} {
                set far $distance
                set far_x $px
                set far_y $py
            }
        }
        set x [expr {$x + ($far_x - $x) / ($step + 1.0)}]
        set y [expr {$y + ($far_y - $y) / ($step + 1.0)}]
    }
    return [list $x $y]
}

# Cells go left to right into the rows of the block. Offsets are from
# the block's lower-left corner.
proc pack_offsets {cells} {
    global island_width island_height row_height dbu
    set offsets {}
    set x 0.0
    set y 0.0
    foreach cell $cells {
        set cell_width [expr {[[[sta::sta_to_db_inst $cell] getMaster] getWidth] / double($dbu)}]
        if {$x + $cell_width > $island_width + 0.001} {
            set x 0.0
            set y [expr {$y + $row_height}]
        }
        lappend offsets [list $x $y $cell_width]
        set x [expr {$x + $cell_width}]
    }
    if {$y + $row_height > $island_height + 0.001} {
        puts "Error: spare island of [llength $cells] cells overflows its block"
        exit 1
    }
    return $offsets
}

proc pack_centre {offsets} {
    set sum_x 0.0
    set sum_y 0.0
    foreach offset $offsets {
        lassign $offset x y cell_width
        set sum_x [expr {$sum_x + $x + $cell_width / 2}]
        set sum_y [expr {$sum_y + $y + $::row_height / 2}]
    }
    return [list [expr {$sum_x / [llength $offsets]}] [expr {$sum_y / [llength $offsets]}]]
}

# Each row of the block takes the orientation of the site row under it.
proc pack_island {name cells corner} {
    global block region_boxes
    lassign $corner x y
    set region NULL
    foreach region_box $region_boxes {
        lassign $region_box region_name box_x0 box_y0 box_x1 box_y1
        if {$x >= $box_x0 - 0.001 && $x < $box_x1 && $y >= $box_y0 - 0.001 && $y < $box_y1} {
            set region [$block findRegion $region_name]
        }
    }
    foreach cell $cells offset [pack_offsets $cells] {
        lassign $offset dx dy
        set inst [sta::sta_to_db_inst $cell]
        set row_y [um [expr {$y + $dy}]]
        $inst setOrient [row_orientation $row_y]
        $inst setLocation [um [expr {$x + $dx}]] $row_y
        $inst setPlacementStatus FIRM
        if {$region ne "NULL"} {
            $region addInst $inst
        }
    }
    set joined [expr {$region eq "NULL" ? "" : " in [$region getName]"}]
    puts [format "floorplan: %s of %d cells at (%.2f, %.2f) um%s" $name [llength $cells] $x $y $joined]
}

set island_names {}
foreach cell [get_cells spare_island_*.*] {
    set island [lindex [split [get_full_name $cell] .] 0]
    if {$island ni $island_names} {
        lappend island_names $island
    }
}
set island_names [lsort $island_names]

# The last two islands go beside the MAC lanes' saturation events,
# where place.tcl moves them once the lanes are placed. They take no
# part in the proof of reach.
set lane_islands [lrange $island_names end-1 end]
set island_names [lrange $island_names 0 end-2]
set island_count [llength $island_names]

# The ACS island sits under the survivor memory, beside the ACS logic,
# and is placed first.
set acs_cells [get_cells acs_unit.acs_spare_island.*]
set island_offset [pack_centre [pack_offsets $acs_cells]]
set survivor_box [microns [[$block findInst survivor_memory.macro] getBBox]]
set acs_x [expr {([lindex $survivor_box 0] + [lindex $survivor_box 2]) / 2}]
set acs_y [expr {[lindex $survivor_box 1] - $pin_keepout - 20.0 + [lindex $island_offset 1]}]
set acs_corner [nearest_fit $acs_x $acs_y {}]
set acs_centre [block_centre $acs_corner]
set island_offset [pack_centre [pack_offsets [get_cells [lindex $island_names 0].*]]]

# Farthest-point start
set points [reach_points 9.6 2]
set nearest {}
foreach point $points {
    lassign $point x y
    lappend nearest [expr {hypot($x - [lindex $acs_centre 0], $y - [lindex $acs_centre 1])}]
}
set taken [list [block_box $acs_corner]]
set corners {}
for {set island 0} {$island < $island_count} {incr island} {
    set far -1.0
    set index 0
    foreach distance $nearest {
        if {$distance > $far} {
            set far $distance
            set far_index $index
        }
        incr index
    }
    set corner [nearest_fit {*}[lindex $points $far_index] $taken]
    lappend corners $corner
    lappend taken [block_box $corner]
    lassign [block_centre $corner] cx cy
    set index 0
    foreach point $points distance $nearest {
        lassign $point x y
        lset nearest $index [expr {min($distance, hypot($x - $cx, $y - $cy))}]
        incr index
    }
}

# Minimax refinement. Points that the ACS island holds well inside the
# best radius so far are left out of the groups.
proc refine_islands {corners passes} {
    global points acs_centre acs_corner
    set best_corners $corners
    set best_radius 1e18
    set stale 0
    for {set pass 0} {$pass < $passes && $stale < 6} {incr pass} {
        set centres {}
        foreach corner $corners {
            lappend centres [block_centre $corner]
        }
        lassign $acs_centre acs_x acs_y
        set groups [dict create]
        set radius 0.0
        foreach point $points {
            lassign $point x y
            set acs_distance [expr {hypot($x - $acs_x, $y - $acs_y)}]
            set best 1e18
            set index 0
            foreach centre $centres {
                lassign $centre cx cy
                set distance [expr {($x - $cx) * ($x - $cx) + ($y - $cy) * ($y - $cy)}]
                if {$distance < $best} {
                    set best $distance
                    set best_index $index
                }
                incr index
            }
            set best [expr {sqrt($best)}]
            set radius [expr {max($radius, min($best, $acs_distance))}]
            if {$acs_distance < $best && $acs_distance < 0.95 * $best_radius} continue
            dict lappend groups $best_index $point
        }
        incr stale
        if {$radius < $best_radius} {
            set best_radius $radius
            set best_corners $corners
            set stale 0
        }
        set taken [list [block_box $acs_corner]]
        set moved {}
        set index 0
        foreach corner $corners centre $centres {
            if {[dict exists $groups $index]} {
                set centre [enclosing_centre [dict get $groups $index] {*}$centre]
            }
            set corner [nearest_fit {*}$centre $taken]
            lappend moved $corner
            lappend taken [block_box $corner]
            incr index
        }
        set corners $moved
    }
    puts [format "floorplan: spare islands refined in %d passes, %.1f um on the coarse points" $pass $best_radius]
    return $best_corners
}
set corners [refine_islands $corners 40]

# Packing and proof of reach
pack_island acs_spare_island $acs_cells $acs_corner
set taken [list [block_box $acs_corner]]
foreach island $island_names corner $corners {
    pack_island $island [get_cells $island.*] $corner
    lappend taken [block_box $corner]
}

# Lane islands start west of the core clock pin, between the MAC lanes
# of earlier runs, in the first free blocks.
foreach island $lane_islands {
    set corner [nearest_fit [expr {$notch_x * 0.4}] [expr {$notch_y * 0.8}] $taken]
    pack_island $island [get_cells $island.*] $corner
    lappend taken [block_box $corner]
}

set island_centres {}
set spare_area 0.0
foreach island [concat $island_names acs_unit.acs_spare_island] {
    set sum_x 0.0
    set sum_y 0.0
    set cells [get_cells $island.*]
    foreach cell $cells {
        set box [[sta::sta_to_db_inst $cell] getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set spare_area [expr {$spare_area + [$box getDX] * double([$box getDY]) / $dbu / $dbu}]
    }
    lappend island_centres [list [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]]
}

# A cell centre lies on a row centre, at most 2.4 um along the row from
# one of these points.
set reach [expr {[farthest_distance [reach_points 4.8 1] $island_centres] + 2.4}]
puts [format "floorplan: %d spare islands, %.0f um2 (%.2f%% of cell area), every row point within %.1f um of one" \
    [llength $island_centres] $spare_area [expr {100 * $spare_area / $cell_area}] $reach]
if {$reach > $island_reach} {
    puts "Error: spare islands leave row points beyond $island_reach um"
    exit 1
}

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

# ------------------------------------------------------------------
# Wide channel kept for its own cells
# ------------------------------------------------------------------

# A plain region does not keep other cells out: in run 010 the wide
# channel held 680 cells of other logic, whose wires all had to leave
# by its east end. Its own cells (capture banks, macro-pin ties and
# islands) are fixed, so a soft blockage over it keeps the global
# placer out while the legalizer may still use it. A fence group with
# only fixed members makes the global placer diverge (GPL-0304).
set wide_region [$block findRegion wide_channel]
set wide_box [lindex [$wide_region getBoundaries] 0]
set wide_blockage [odb::dbBlockage_create $block [$wide_box xMin] [$wide_box yMin] [$wide_box xMax] [$wide_box yMax]]
$wide_blockage setSoft
set movable 0
foreach inst [$wide_region getRegionInsts] {
    if {[$inst getPlacementStatus] ne "FIRM"} {
        incr movable
    }
}
if {$movable} {
    puts "Error: $movable cells of the wide channel are not fixed"
    exit 1
}
puts "floorplan: wide channel blocked for other cells, [llength [$wide_region getRegionInsts]] fixed cells of its own"

write_db $::env(BUILD_DIR)/floorplan.odb
