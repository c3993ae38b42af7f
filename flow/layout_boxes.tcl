# ------------------------------------------------------------------
# layout_boxes.tcl     outline, cell and strap boxes for the picture
# ------------------------------------------------------------------

read_db $::env(IMAGE_DB)
set block [ord::get_db_block]
set out [open $::env(IMAGE_BOXES) w]

proc emit {kind box} {
    puts $::out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

set vertices [[$block getDieAreaPolygon] getPoints]
set outline {}
for {set index 0} {$index < [$vertices size]} {incr index} {
    set point [$vertices get $index]
    lappend outline [$point getX] [$point getY]
}
puts $out "outline $outline"

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        emit macro [$inst getBBox]
    } elseif {[string match spare_island_* [$inst getName]] || [string match *acs_spare_island* [$inst getName]]} {
        emit spare [$inst getBBox]
    } elseif {[string match sg13g2_sdf* [$master getName]]} {
        emit flop [$inst getBBox]
    } else {
        emit cell [$inst getBBox]
    }
}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        emit region $box
    }
}
foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"} {
            emit strap $box
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            emit pin $box
        }
    }
}
close $out
