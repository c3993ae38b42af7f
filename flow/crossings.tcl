# ------------------------------------------------------------------
# crossings.tcl     buffers at the open end of edge macros
# ------------------------------------------------------------------

# A macro blocks Metal1 to Metal4, so no wire crosses it upright. The
# wide table and program bank 0 lie on the die's west edge, so a net
# with pins above and below such a macro, and all of them within its
# width, can only go round its east end. The placer does not know
# that, and the global router does not search that far outside the
# net's box: in run 007, 872 of 907 overflows were wires drawn
# straight across wide_table_low. The pins within the macro's width
# on the side away from the driver are moved to a buffer just outside
# the open end, level with them. A driver within the width gets a
# second buffer there, level with itself, so that no part of the net
# has a box over the macro. Clock nets of the tree are cut the same
# way with clock buffers.

proc macro_crossing_buffers {label kind master_name} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
    set notch_x [expr {[$die xMax] / 2}]
    set notch_y [expr {[$die yMax] / 2}]
    set keepout [expr {42 * $dbu}]
    set master  [[ord::get_db] findMaster $master_name]
    set prefix  [expr {$kind eq "clock" ? "clkbuf_mouth" : "mouth_buffer"}]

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

    set candidates {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net isDoNotTouch]} continue
        set type [$net getSigType]
        if {$kind eq "clock" ? $type ne "CLOCK" : $type in {POWER GROUND CLOCK}} continue
        lappend candidates $net
    }

    set index 0
    set inserted 0
    set buffers 0
    set counts [dict create]
    foreach net $candidates {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [llength [$net getBTerms]]} continue
        lassign [$driver getAvgXY] found driver_x driver_y

        foreach entry $edge_macros {
            lassign $entry macro mouth_x
            set box [$macro getBBox]

            # Pins on each side of the macro, within its width
            set above {}
            set below {}
            set driver_side none
            set tolerance [expr {$dbu / 2}]
            foreach iterm [$net getITerms] {
                lassign [$iterm getAvgXY] found x y
                if {!$found || $x < [$box xMin] || $x > [$box xMax]} continue
                if {$y >= [$box yMax] - $tolerance} {
                    set side above
                } elseif {$y <= [$box yMin] + $tolerance} {
                    set side below
                } else {
                    continue
                }
                if {$iterm eq $driver} {
                    set driver_side $side
                } else {
                    lappend $side [list $iterm $y]
                }
            }
            if {$driver_side eq "above"} {
                set near $above
                set far  $below
            } elseif {$driver_side eq "below"} {
                set near $below
                set far  $above
            } elseif {[llength $above] && [llength $below]} {
                set near {}
                set far  [expr {abs([$box yMax] - $driver_y) > abs([$box yMin] - $driver_y) ? $above : $below}]
            } else {
                continue
            }
            if {[llength $far] == 0} continue

            # Buffers level with the far pins and, for a driver within
            # the width, level with the driver
            set sum 0.0
            foreach pin $far {
                set sum [expr {$sum + [lindex $pin 1]}]
            }
            set far_level [expr {round($sum / [llength $far])}]

            while {[$block findInst ${prefix}_$index] ne "NULL" || [$block findNet ${prefix}_net_$index] ne "NULL"} {
                incr index
            }
            set feed_net $net
            if {$driver_side ne "none"} {
                set near_buffer [odb::dbInst_create $block $master ${prefix}_$index]
                set feed_net    [odb::dbNet_create $block ${prefix}_net_$index]
                incr index
                [$near_buffer findITerm A] connect $net
                [$near_buffer findITerm X] connect $feed_net
                $near_buffer setLocation [expr {round($mouth_x)}] [expr {round($driver_y)}]
                $near_buffer setPlacementStatus PLACED
                incr buffers
            }
            while {[$block findInst ${prefix}_$index] ne "NULL" || [$block findNet ${prefix}_net_$index] ne "NULL"} {
                incr index
            }
            set far_buffer [odb::dbInst_create $block $master ${prefix}_$index]
            set far_net    [odb::dbNet_create $block ${prefix}_net_$index]
            incr index
            [$far_buffer findITerm A] connect $feed_net
            [$far_buffer findITerm X] connect $far_net
            foreach pin $far {
                set iterm [lindex $pin 0]
                $iterm disconnect
                $iterm connect $far_net
            }
            $far_buffer setLocation [expr {round($mouth_x)}] $far_level
            $far_buffer setPlacementStatus PLACED
            incr buffers
            if {$kind eq "clock"} {
                $far_net setSigType CLOCK
                if {$feed_net ne $net} {
                    $feed_net setSigType CLOCK
                }
            }

            dict incr counts [$macro getName]
            incr inserted
            break
        }
    }

    dict for {name count} $counts {
        puts [format "crossings %-8s %-32s %4d nets buffered at the open end" $label $name $count]
    }
    puts "crossings $label: $inserted $kind nets cut, $buffers buffers"
    return $inserted
}
