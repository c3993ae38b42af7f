# ------------------------------------------------------------------
# stacks.tcl     supply via stacks that stand over signal pins
# ------------------------------------------------------------------

# The grid joins each Metal1 rail to the TopMetal1 straps by a stack of
# vias 4 um wide, with a Metal2 to Metal5 patch at each level. Stacks
# whose lowest via (Metal1 to Metal2) comes within reach of one of the
# given boxes (in database units) are taken out, every via and patch
# of them; the rail on Metal1 and the strap on TopMetal1 stay, and
# each rail stays joined to the straps at its other stacks. Returns
# the number of stacks and of shapes taken out.
proc remove_supply_stacks {boxes reach} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set stacks 0
    set removed 0
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            set footprints {}
            foreach shape [$swire getWires] {
                if {![$shape isVia] || [$shape getBlockVia] eq "NULL"} continue
                if {![string match via1_2_* [[$shape getBlockVia] getName]]} continue
                foreach box $boxes {
                    lassign $box x1 y1 x2 y2
                    if {[$shape xMax] < $x1 - $reach || [$shape xMin] > $x2 + $reach} continue
                    if {[$shape yMax] < $y1 - $reach || [$shape yMin] > $y2 + $reach} continue
                    set middle [expr {([$shape yMin] + [$shape yMax]) / 2}]
                    lappend footprints [list [$shape xMin] [$shape xMax] \
                        [expr {$middle - $dbu}] [expr {$middle + $dbu}]]
                    break
                }
            }
            incr stacks [llength $footprints]
            set doomed {}
            foreach shape [$swire getWires] {
                if {![$shape isVia] && [[$shape getTechLayer] getName] in {Metal1 TopMetal1}} continue
                foreach footprint $footprints {
                    lassign $footprint x1 x2 y1 y2
                    if {[$shape xMin] >= $x1 - 20 && [$shape xMax] <= $x2 + 20 &&
                        [$shape yMin] >= $y1 && [$shape yMax] <= $y2} {
                        lappend doomed $shape
                        break
                    }
                }
            }
            foreach shape $doomed {
                odb::dbSBox_destroy $shape
                incr removed
            }
        }
    }
    return [list $stacks $removed]
}

# Boxes of the block's signal pins, in database units
proc port_pin_boxes {} {
    set boxes {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $boxes
}

# Each macro's pin edge, as a line along the macro's width, in
# database units
proc macro_pin_edges {} {
    set edges {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set rows {}
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
            set pin [$iterm getBBox]
            lappend rows [expr {([$pin yMin] + [$pin yMax]) / 2}]
        }
        set centre [expr {[tcl::mathfunc::min {*}$rows]}]
        set edge [expr {abs($centre - [$box yMin]) < abs($centre - [$box yMax]) ? [$box yMin] : [$box yMax]}]
        lappend edges [list [$box xMin] $edge [$box xMax] $edge]
    }
    return $edges
}

