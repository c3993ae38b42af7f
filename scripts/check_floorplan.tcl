# ------------------------------------------------------------------
# check_floorplan.tcl     placed design against the floorplan targets
# ------------------------------------------------------------------

# Reads CHECK_DB (or CHECK_DEF with the kit's LEFs) and the settings
# file CHECK_SETTINGS. Every check prints one line; any failure, or
# anything that cannot be read, exits non-zero.

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow"}]
set settings  [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "flow/config.mk"}]
set failures 0

proc result {name passed detail} {
    global failures
    if {$passed} {
        puts [format "PASS  %-18s %s" $name $detail]
    } else {
        puts [format "FAIL  %-18s %s" $name $detail]
        incr failures
    }
}

proc stop {message} {
    puts "FAIL  $message"
    puts "check_floorplan: cannot continue"
    exit 1
}

# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

if {[info exists ::env(CHECK_DEF)]} {
    set platform /opt/orfs/flow/platforms/ihp-sg13g2
    set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
    if {[catch {
        read_lef $platform/lef/sg13g2_tech.lef
        read_lef $platform/lef/sg13g2_stdcell.lef
        foreach lef [glob $sram/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
                           $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
                           $sram/RM_IHPSG13_2P_256x16_c2_bm_bist.lef] {
            read_lef $lef
        }
        read_def $::env(CHECK_DEF)
    } message]} {
        stop "input            $::env(CHECK_DEF): $message"
    }
    set source $::env(CHECK_DEF)
} else {
    set source [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/placed.odb"}]
    if {![file readable $source] || [catch {read_db $source} message]} {
        stop "input            cannot read $source"
    }
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    stop "input            $source holds no design"
}
set dbu [$block getDbUnitsPerMicron]

if {![file readable $settings]} {
    stop "input            cannot read $settings"
}
set handle [open $settings]
set settings_text [read $handle]
close $handle
puts "check_floorplan: $source, $settings"

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

set die [$block getDieArea]
set width  [expr {[$die xMax] - [$die xMin]}]
set height [expr {[$die yMax] - [$die yMin]}]
set notch_x [expr {[$die xMin] + $width / 2}]
set notch_y [expr {[$die yMin] + $height / 2}]

set points {}
set vertices [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$vertices size]} {incr index} {
    set point [$vertices get $index]
    lappend points [list [$point getX] [$point getY]]
}
if {[lindex $points 0] eq [lindex $points end]} {
    set points [lrange $points 0 end-1]
}
set expected [list [list [$die xMin] [$die yMin]] [list [$die xMax] [$die yMin]] \
    [list [$die xMax] $notch_y] [list $notch_x $notch_y] [list $notch_x [$die yMax]] \
    [list [$die xMin] [$die yMax]]]
set l_shape 1
foreach corner $expected {
    if {[lsearch -exact $points $corner] < 0} { set l_shape 0 }
}
set ratio [expr {double($width) / $height}]
result outline [expr {$l_shape && [llength $points] == 6 && abs($ratio - 1.4) < 0.01}] \
    [format "%d vertices, box %.1f x %.1f um, ratio %.3f" [llength $points] \
        [expr {$width / double($dbu)}] [expr {$height / double($dbu)}] $ratio]

proc in_notch {box} {
    global notch_x notch_y
    return [expr {[$box xMax] > $notch_x && [$box yMax] > $notch_y}]
}

# ------------------------------------------------------------------
# Utilization over the L
# ------------------------------------------------------------------

set macros {}
set cells {}
set cell_area 0.0
set macro_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight])}]
    if {![$inst isPlaced]} {
        incr unplaced
    }
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE"} {
        lappend cells $inst
        set cell_area [expr {$cell_area + $area}]
    }
}
set l_area [expr {0.75 * $width * double($height)}]
set utilization [expr {($cell_area + $macro_area) / $l_area}]
result placed [expr {$unplaced == 0 && [llength $cells] > 0}] "[llength $cells] cells, $unplaced not placed"
result utilization [expr {$utilization >= 0.40 && $utilization <= 0.55}] \
    [format "%.1f%% of the L (cells %.0f um2, macros %.0f um2), 40 to 55%% allowed" [expr {100 * $utilization}] \
        [expr {$cell_area / $dbu / $dbu}] [expr {$macro_area / $dbu / $dbu}]]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

set bad_orientation {}
set outside {}
foreach inst $macros {
    if {[$inst getOrient] ni {R0 MX}} {
        lappend bad_orientation "[$inst getName] [$inst getOrient]"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] ||
        [$box yMax] > [$die yMax] || [in_notch $box]} {
        lappend outside [$inst getName]
    }
}
result macros [expr {[llength $macros] == 9}] "[llength $macros] macros, 9 planned"
result orientation [expr {[llength $bad_orientation] == 0}] \
    [expr {[llength $bad_orientation] ? [join $bad_orientation ", "] : "all R0 or MX"}]
result macro_inside [expr {[llength $outside] == 0}] \
    [expr {[llength $outside] ? "outside the L: [join $outside {, }]" : "all inside the L"}]

# Keep-out: 15 um on the pin edge (south for R0, north for MX), 40 um
# on the others.
set intruders 0
set worst ""
foreach inst $macros {
    set box [$inst getBBox]
    set south 40.0
    set north 40.0
    if {[$inst getOrient] eq "R0"} { set south 15.0 } else { set north 15.0 }
    set x0 [expr {[$box xMin] - 40.0 * $dbu}]
    set y0 [expr {[$box yMin] - $south * $dbu}]
    set x1 [expr {[$box xMax] + 40.0 * $dbu}]
    set y1 [expr {[$box yMax] + $north * $dbu}]
    foreach cell $cells {
        set cell_box [$cell getBBox]
        if {[$cell_box xMin] < $x1 && $x0 < [$cell_box xMax] && [$cell_box yMin] < $y1 && $y0 < [$cell_box yMax]} {
            incr intruders
            set worst "[$cell getName] at [$inst getName]"
        }
    }
}
result keepout [expr {$intruders == 0}] \
    [expr {$intruders ? "$intruders cells inside a keep-out, e.g. $worst" : "no cell within 15 um (pin edge) or 40 um of a macro"}]

# ------------------------------------------------------------------
# Pin sides
# ------------------------------------------------------------------

proc pin_edge {bterm} {
    global die notch_x notch_y dbu
    set box [$bterm getBBox]
    set margin [expr {2 * $dbu}]
    if {[$box xMin] <= [$die xMin] + $margin} { return west }
    if {[$box xMax] >= [$die xMax] - $margin} { return east }
    if {[$box yMin] <= [$die yMin] + $margin} { return south }
    if {abs([$box xMax] - $notch_x) <= $margin && [$box yMin] >= $notch_y} { return notch_vertical }
    if {abs([$box yMax] - $notch_y) <= $margin && [$box xMin] >= $notch_x} { return notch_horizontal }
    if {[$box yMax] >= [$die yMax] - $margin} { return north }
    return inside
}

set sides [dict create host_* west sram_* south dfe_* notch_vertical evt_* notch_horizontal \
    core_clk notch_horizontal core_rst_n notch_horizontal scan_* east test_mode east]

set misplaced {}
set checked 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set wanted ""
    dict for {pattern side} $sides {
        if {[string match $pattern $name]} {
            set wanted $side
            break
        }
    }
    if {$wanted eq ""} {
        lappend misplaced "$name has no planned side"
        continue
    }
    incr checked
    if {[llength [$bterm getBPins]] == 0} {
        lappend misplaced "$name has no pin"
        continue
    }
    set edge [pin_edge $bterm]
    if {$edge ne $wanted} {
        lappend misplaced "$name on $edge, not $wanted"
    }
}
result pin_sides [expr {[llength $misplaced] == 0 && $checked > 0}] \
    [expr {[llength $misplaced] ? [join [lrange $misplaced 0 5] ", "] : "$checked ports on their edges"}]

# The core clock enters at the inner corner of the L.
set clock_term [$block findBTerm core_clk]
if {$clock_term eq "NULL"} {
    result clock_corner 0 "no core_clk port"
} else {
    set box [$clock_term getBBox]
    set distance [expr {(abs([$box xMin] - $notch_x) + abs([$box yMin] - $notch_y)) / double($dbu)}]
    result clock_corner [expr {$distance <= 50.0}] [format "core_clk %.1f um from the inner corner" $distance]
}

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

set scan_flops 0
set plain_flops {}
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
        incr scan_flops
    } elseif {[string match sg13g2_df* $master]} {
        lappend plain_flops [$inst getName]
    }
}
result scan_flops [expr {$scan_flops > 0 && [llength $plain_flops] == 0}] \
    "$scan_flops scan flops, [llength $plain_flops] plain flops [lrange $plain_flops 0 2]"

# Chains are judged once stitched: each scan_in then drives a scan
# input, through the port buffer that placement puts on it.
proc reaches_scan_input {net depth} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            return 1
        }
        set inst [$iterm getInst]
        if {$depth > 0 && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    if {[reaches_scan_input [$output getNet] [expr {$depth - 1}]]} {
                        return 1
                    }
                }
            }
        }
    }
    return 0
}

set stitched 0
for {set chain 0} {$chain < 8} {incr chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
    incr stitched [reaches_scan_input [$input getNet] 2]
}
if {$stitched == 0} {
    puts [format "NOTE  %-18s %s" chains "not stitched yet, scan_out tied low"]
} else {
    result chains [expr {$stitched == 8}] "$stitched of 8 scan inputs reach a chain"
}

# ------------------------------------------------------------------
# Spare reach
# ------------------------------------------------------------------

# Every logic cell lies within 150 um of an island centre, the mean of
# the island's cell centres. A design without islands fails.
set island_boxes [dict create]
foreach inst $cells {
    if {![regexp {^(spare_island_\d+|acs_unit\.acs_spare_island)\.} [$inst getName] -> island]} continue
    set box [$inst getBBox]
    dict lappend island_boxes $island [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set centres {}
dict for {island points} $island_boxes {
    set sum_x 0
    set sum_y 0
    foreach point $points {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
    }
    lappend centres [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}
if {[llength $centres]} {
    set farthest 0.0
    set beyond 0
    foreach inst $cells {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set nearest 1e18
        foreach centre $centres {
            lassign $centre cx cy
            set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
        }
        set nearest [expr {$nearest / $dbu}]
        if {$nearest > 150.0} { incr beyond }
        set farthest [expr {max($farthest, $nearest)}]
    }
    result spare_reach [expr {$beyond == 0}] [format "%d islands, farthest cell %.1f um, %d cells beyond 150 um" \
        [llength $centres] $farthest $beyond]
} else {
    result spare_reach 0 "no spare island found"
}

# ------------------------------------------------------------------
# Spare area
# ------------------------------------------------------------------

# Every cell of an island counts, its scan flops included. The cell
# area leaves out macros and the fill and decap cells.
set spare_area 0.0
foreach inst $cells {
    if {![regexp {^(spare_island_\d+|acs_unit\.acs_spare_island)\.} [$inst getName]]} continue
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [$master getWidth] * double([$master getHeight])}]
}
set spare_share [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0.0}]
result spare_area [expr {$spare_share >= 2.0}] [format "%.2f%% of cell area, %.0f of %.0f um2, 2%% required" \
    $spare_share [expr {$spare_area / $dbu / $dbu}] [expr {$cell_area / $dbu / $dbu}]]

# ------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------

set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
foreach variable {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    if {![regexp -line "^\\s*(?:export\\s+)?$variable\\s*\[?:\]?=\\s*(\\S+)" $settings_text -> layer]} {
        result $variable 0 "not set in $settings"
        continue
    }
    set passed [expr {$layer in $signal_layers}]
    if {$variable eq "MAX_ROUTING_LAYER"} {
        set passed [expr {$layer eq "Metal5"}]
    }
    result [string tolower $variable] $passed "$layer, signals on Metal1 to Metal5"
}

set high_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer ni $signal_layers} {
                lappend high_pins "[$bterm getName] on $layer"
            }
        }
    }
}
result pin_layers [expr {[llength $high_pins] == 0}] \
    [expr {[llength $high_pins] ? [join [lrange $high_pins 0 3] ", "] : "signal pins on Metal1 to Metal5"}]

if {$failures} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
