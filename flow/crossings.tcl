# ------------------------------------------------------------------
# crossings.tcl     buffers at the open end of edge macros
# ------------------------------------------------------------------

# A macro blocks Metal1 to Metal4, so no wire crosses it upright. The
# wide table and program bank 0 lie on the die's west edge, so a net
# with pins above and below such a macro, and all of them within its
# width, can only go round its east end. The placer does not know
# that, and the global router does not search that far outside the
# net's box: in run 007, 872 of 907 overflows were wires drawn
# straight across wide_table_low. Each such net is cut at the open
# end by two buffers, one level with each side, so that no part of it
# has a box over the macro.

proc macro_crossing_buffers {label} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
    set notch_x [expr {[$die xMax] / 2}]
    set notch_y [expr {[$die yMax] / 2}]
    set keepout [expr {42 * $dbu}]
    set master  [[ord::get_db] findMaster sg13g2_buf_4]

    # Macros with one end on the die edge, and their open end
    set edge_macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set right_edge [expr {[$box yMax] > $notch_y ? $notch_x : [$die xMax]}]
        set west_open [expr {[$box xMin] - $keepout > [$die xMin]}]
        set east_open [expr {[$box xMax] + $keepout < $right_edge}]
        if {$west_open == $east_open} continue
        set mouth_x [expr {$east_open ? [$box xMax] + $keepout : [$box xMin] - $keepout}]
        lappend edge_macros [list $inst $mouth_x]
    }

    set index 0
    foreach name {mouth_buffer mouth_net} {
        while {[$block findInst ${name}_$index] ne "NULL" || [$block findNet ${name}_$index] ne "NULL"} {
            incr index
        }
    }

    set candidates {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial] || [$net isDoNotTouch]} continue
        lappend candidates $net
    }

    set inserted 0
    set counts [dict create]
    foreach net $candidates {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [llength [$net getBTerms]]} continue

        foreach entry $edge_macros {
            lassign $entry macro mouth_x
            set box [$macro getBBox]

            # Pins on each side of the macro, within its width
            set above {}
            set below {}
            set outside 0
            set tolerance [expr {$dbu / 2}]
            foreach iterm [$net getITerms] {
                lassign [$iterm getAvgXY] found x y
                if {!$found || $x < [$box xMin] || $x > [$box xMax]} {
                    set outside 1
                    break
                }
                if {$y >= [$box yMax] - $tolerance} {
                    lappend above [list $iterm $y]
                } elseif {$y <= [$box yMin] + $tolerance} {
                    lappend below [list $iterm $y]
                } else {
                    set outside 1
                    break
                }
            }
            if {$outside || [llength $above] == 0 || [llength $below] == 0} continue

            set driver_above 0
            foreach pin $above {
                if {[lindex $pin 0] eq $driver} {
                    set driver_above 1
                }
            }
            if {$driver_above} {
                set near $above
                set far  $below
            } else {
                set near $below
                set far  $above
            }

            # One buffer level with the near pins, one level with the far
            # pins, both just outside the keep-out of the open end
            set levels {}
            foreach side [list $near $far] {
                set sum 0.0
                foreach pin $side {
                    set sum [expr {$sum + [lindex $pin 1]}]
                }
                lappend levels [expr {round($sum / [llength $side])}]
            }

            set near_buffer [odb::dbInst_create $block $master mouth_buffer_$index]
            set link_net    [odb::dbNet_create $block mouth_net_$index]
            incr index
            set far_buffer  [odb::dbInst_create $block $master mouth_buffer_$index]
            set far_net     [odb::dbNet_create $block mouth_net_$index]
            incr index

            [$near_buffer findITerm A] connect $net
            [$near_buffer findITerm X] connect $link_net
            [$far_buffer findITerm A] connect $link_net
            [$far_buffer findITerm X] connect $far_net
            foreach pin $far {
                set iterm [lindex $pin 0]
                $iterm disconnect
                $iterm connect $far_net
            }
            $near_buffer setLocation [expr {round($mouth_x)}] [lindex $levels 0]
            $far_buffer  setLocation [expr {round($mouth_x)}] [lindex $levels 1]
            $near_buffer setPlacementStatus PLACED
            $far_buffer  setPlacementStatus PLACED

            dict incr counts [$macro getName]
            incr inserted
            break
        }
    }

    dict for {name count} $counts {
        puts [format "crossings %-8s %-32s %4d nets buffered at the open end" $label $name $count]
    }
    puts "crossings $label: $inserted nets cut, [expr {2 * $inserted}] buffers"
    return $inserted
}
