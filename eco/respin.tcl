# ------------------------------------------------------------------
# respin.tcl     A1 metal-only change on the A0 database
# ------------------------------------------------------------------

# ECO_INPUT_DB is the A0 database, ECO_OUTPUT the path of the results
# without suffix. The A0 flow keeps every net that the change taps by
# its RTL name.
set ::clock_tree_built 1
set input_db $::env(ECO_INPUT_DB)
source $::env(PROJECT_DIR)/flow/load.tcl

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set output $::env(ECO_OUTPUT)
set reach  150.0

set report_name [file join $::env(BUILD_DIR) reports [file tail $output].txt]
file mkdir [file dirname $report_name]
set report [open $report_name w]

proc note {text} {
    puts $text
    puts $::report $text
    flush $::report
}

proc stop {text} {
    note "Error: $text"
    close $::report
    exit 1
}

# ------------------------------------------------------------------
# Queries
# ------------------------------------------------------------------

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Centre to centre in um, as the floorplan measures island reach
proc distance {first second} {
    lassign [centre $first] x0 y0
    lassign [centre $second] x1 y1
    return [expr {hypot($x0 - $x1, $y0 - $y1) / $::dbu}]
}

proc location {inst} {
    lassign [centre $inst] x y
    return [format "(%.1f, %.1f)" [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The output pin that drives a net kept by name through the A0 flow
proc kept_driver {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        stop "net $name is not in the database, so the A0 flow did not keep it"
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
        stop "net $name has no driver"
    }
    note "net    $name: driven by [pin_name $driver] ([[[$driver getInst] getMaster] getName])"
    return $driver
}

# The input pins that read a kept net of a tie-low cell
proc tied_loads {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        stop "net $name is not in the database, so the A0 flow did not keep it"
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne "sg13g2_tielo"} {
        stop "net $name is not driven by a tie-low cell"
    }
    set loads [loads_of $net]
    if {[llength $loads] == 0} {
        stop "net $name has no load"
    }
    note "net    $name: [pin_name $driver], [llength $loads] loads"
    return $loads
}

# ------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------

# A spare is free while its output drives nothing and its inputs sit
# on its island's tie nets. Flops count as free while D is tied low,
# since in a chain their Q also feeds the next scan input.
set islands [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(spare_island_[0-9]+|acs_unit\.acs_spare_island)\.} [$inst getName] -> island]} continue
    dict lappend islands $island $inst
}
if {[dict size $islands] == 0} {
    stop "no spare island in the database"
}

set used {}
proc free {inst} {
    if {$inst in $::used} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ni {Q Q_N}} {
            if {[llength [[$iterm getNet] getITerms]] > 1 || [llength [[$iterm getNet] getBTerms]]} {
                return 0
            }
        }
    }
    set d [$inst findITerm D]
    if {$d ne "NULL"} {
        return [expr {[$d getNet] ne "NULL" && [driver_of [$d getNet]] ne "NULL" &&
                      [[[[driver_of [$d getNet]] getInst] getMaster] getName] eq "sg13g2_tielo"}]
    }
    return 1
}

proc spares {island master} {
    set found {}
    foreach inst [dict get $::islands $island] {
        if {[[$inst getMaster] getName] eq $master && [free $inst]} {
            lappend found $inst
        }
    }
    return $found
}

# A spare inverter gives 1 only while its input is tied low
proc tied_low {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [driver_of $net] eq "NULL" ||
            [[[[driver_of $net] getInst] getMaster] getName] ne "sg13g2_tielo"} {
            return 0
        }
    }
    return 1
}

proc island_centre {island} {
    set sum_x 0
    set sum_y 0
    set insts [dict get $::islands $island]
    foreach inst $insts {
        lassign [centre $inst] x y
        incr sum_x $x
        incr sum_y $y
    }
    return [format "(%.1f, %.1f)" [expr {$sum_x / [llength $insts] / double($::dbu)}] \
        [expr {$sum_y / [llength $insts] / double($::dbu)}]]
}

# Farthest of the loads in um
proc farthest {inst loads} {
    set far 0.0
    foreach load $loads {
        set far [expr {max($far, [distance $inst [$load getInst]])}]
    }
    return $far
}

# ------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------

# Kept cells and nets are released for the edit alone. Every net that
# loses or gains a pin is listed for routing.
set touched {}
set kept_insts {}
set kept_nets {}

proc release {object} {
    if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        if {[string match *dbInst* $object]} {
            lappend ::kept_insts $object
        } else {
            lappend ::kept_nets $object
        }
    }
}

proc touch {net} {
    if {$net ne "NULL" && $net ni $::touched} {
        lappend ::touched $net
    }
}

proc move {iterm net} {
    release [$iterm getInst]
    release $net
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        release $old
        touch $old
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
    note [format "spare  %-48s %-16s -> %s" [pin_name $iterm] [expr {$old eq "NULL" ? "open" : [$old getName]}] \
        [$net getName]]
}

# The output net of a spare, named for its new use
proc output_net {iterm name} {
    if {[$::block findNet $name] ne "NULL"} {
        stop "net $name already exists"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        release [$iterm getInst]
        $iterm connect $net
    } else {
        release $net
        $net rename $name
    }
    touch $net
    return $net
}

proc use {inst} {
    lappend ::used $inst
}

# ------------------------------------------------------------------
# Timing before the change
# ------------------------------------------------------------------

# Placement estimates at the slow corner are used before and after, so
# that the figures compare the change alone. Sign-off extracts the
# routed result.
proc acs_loop_slack {} {
    set registers [get_cells acs_unit.path_metrics*]
    set paths [find_timing_paths -from $registers -to $registers -path_delay max -scenes slow -group_path_count 1]
    if {[llength $paths] == 0} {
        stop "no timed path around the ACS recursion"
    }
    set path [lindex $paths 0]
    return [format "%.3f ns, %s to %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

proc worst_through {pins {delay max} {corner slow}} {
    set paths [find_timing_paths -through $pins -path_delay $delay -scenes $corner -group_path_count 1]
    if {[llength $paths] == 0} {
        return "no timed path"
    }
    set path [lindex $paths 0]
    return [format "%.3f ns, %s to %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}

estimate_parasitics -placement
note "timing before: slow setup wns [format %.3f [sta::worst_slack -max -scene slow]] ns,\
    ACS recursion [acs_loop_slack]"
set cells_before [llength [$block getInsts]]

# ------------------------------------------------------------------
# Incremental global routing
# ------------------------------------------------------------------

# The router follows every connection made after this point. On a
# database that is not routed yet it routes the touched nets alone.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -start_incremental

# ------------------------------------------------------------------
# Change 1: ties of the compare-selects
# ------------------------------------------------------------------

# Each compare-select's tie_in net moves from its tie-low cell to a
# spare that gives 1: a tie-high cell of the ACS island where one is in
# reach of the net's loads, else a spare inverter whose input is tied
# low. The carry into the compare then selects the lower predecessor
# on equal metrics, and no gate joins the recursion.
set tie_nets {}
foreach net [$block getNets] {
    if {[regexp {^acs_unit\.butterfly\\?\[[0-9]+\\?\]\.tie_in_(even|odd)$} [$net getName]]} {
        lappend tie_nets $net
    }
}
if {[llength $tie_nets] == 0} {
    stop "no compare-select tie_in net in the database"
}
note "net    [llength $tie_nets] compare-select tie_in nets"

foreach net $tie_nets {
    set driver [driver_of $net]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne "sg13g2_tielo"} {
        stop "[$net getName] is not driven by a tie-low cell"
    }
    set loads [loads_of $net]
    set choices {}
    dict for {island insts} $islands {
        foreach master {sg13g2_tiehi sg13g2_inv_1} rank {0 1} {
            foreach inst [spares $island $master] {
                if {[tied_low $inst]} {
                    lappend choices [list $rank [farthest $inst $loads] $inst]
                }
            }
        }
    }
    set choices [lsort -real -index 1 $choices]
    set best_tie [lsearch -inline -index 0 $choices 0]
    set chosen {}
    foreach choice [lsort -integer -index 0 $choices] {
        if {[lindex $choice 1] <= $reach} {
            set chosen $choice
            break
        }
    }
    if {[llength $best_tie]} {
        note [format "reach  %s: nearest free tie-high cell %s at %.1f um" [$net getName] \
            [[lindex $best_tie 2] getName] [lindex $best_tie 1]]
    }
    if {![llength $choices]} {
        stop "[$net getName]: no free spare gives 1"
    }
    if {![llength $chosen]} {
        stop [format "%s: no spare gives 1 within %.0f um of its loads, nearest %.1f um" [$net getName] $reach \
            [lindex $choices 0 1]]
    }
    lassign $chosen rank far inst
    use $inst
    set one NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set one $iterm
        }
    }
    release $net
    release [$driver getInst]
    release $inst
    touch $net
    $driver disconnect
    if {[$one getNet] ne "NULL"} {
        set spare_net [$one getNet]
        release $spare_net
        $one disconnect
        odb::dbNet_destroy $spare_net
    }
    $one connect $net

    # The tie-low cell keeps a net of its own, so that it stays in the
    # netlist as a spare rather than a cell with nothing connected.
    set released [odb::dbNet_create $block "[$net getName]_released"]
    $driver connect $released
    touch $released
    note [format "spare  %-48s -> %s, loads within %.1f um, replaces %s" [pin_name $one] [$net getName] $far \
        [[$driver getInst] getName]]
}

# ------------------------------------------------------------------
# Change 2: sticky saturation flag
# ------------------------------------------------------------------

# next = mac0_saturated | mac1_saturated | (flag & ~saturation_clear),
# built as NAND2(NOR2(mac0, mac1), OR2(Q_N, clear)). Each event leaves
# a register in its lane, so the long wire from lane 1 and two gates
# share a whole cycle.
set flag_loads  [tied_loads saturation_flag_tie.tied_low]
set set_0       [kept_driver mac0_saturated]
set set_1       [kept_driver mac1_saturated]
set clear       [kept_driver saturation_clear]

# The island nearest the STATUS logic that holds a free flop, a NOR2,
# a NAND2 and an OR2
set best {}
dict for {island insts} $islands {
    set flops [concat [spares $island sg13g2_sdfrbp_1] [spares $island sg13g2_dfrbp_1]]
    set nors  [spares $island sg13g2_nor2_1]
    set nands [spares $island sg13g2_nand2_1]
    set ors   [spares $island sg13g2_or2_1]
    if {[llength $flops] == 0 || [llength $nors] == 0 || [llength $nands] == 0 || [llength $ors] == 0} continue
    set flop [lindex $flops 0]
    set far [farthest $flop $flag_loads]
    if {![llength $best] || $far < [lindex $best 0]} {
        set best [list $far $island $flop [lindex $nors 0] [lindex $nands 0] [lindex $ors 0]]
    }
}
if {![llength $best]} {
    stop "no island holds a free flop, a NOR2, a NAND2 and an OR2"
}
lassign $best far island flop set_gate next_gate hold_gate
note [format "reach  %s at %s: STATUS logic within %.1f um of flop %s" $island [island_centre $island] $far \
    [$flop getName]]
if {$far > $reach} {
    stop [format "the nearest island with a free flop is %.1f um from the STATUS logic" $far]
}
foreach source [list $set_0 $set_1 $clear] {
    note [format "reach  %s to %s: %.1f um of input wire" [pin_name $source] $island \
        [distance [$source getInst] $set_gate]]
}
set clock [[$flop findITerm CLK] getNet]
if {$clock eq "NULL" || [driver_of $clock] eq "NULL"} {
    stop "flop [$flop getName] is on no clock net"
}
note "net    flop [$flop getName] clocked by [$clock getName], [llength [$clock getITerms]] pins, unchanged"

# Core reset, from the tree that clears the other STATUS flags. The
# flop joins the nearest net of that tree with room below the kit's
# fanout limit of 8.
set reference {}
foreach inst [$block getInsts] {
    if {[string match program_control.loop_overflow* [$inst getName]] && [$inst findITerm RESET_B] ne "NULL"} {
        set reference $inst
        break
    }
}
if {$reference eq ""} {
    stop "no register of LOOP_OVERFLOW to take the core reset from"
}
set root [[$reference findITerm RESET_B] getNet]
while {[driver_of $root] ne "NULL" && [string match sg13g2_buf_* [[[[driver_of $root] getInst] getMaster] getName]]} {
    set root [[[[driver_of $root] getInst] findITerm A] getNet]
}
set tree [list $root]
for {set index 0} {$index < [llength $tree]} {incr index} {
    foreach load [loads_of [lindex $tree $index]] {
        if {![string match sg13g2_buf_* [[[$load getInst] getMaster] getName]]} continue
        set buffered [[[$load getInst] findITerm X] getNet]
        if {$buffered ne "NULL"} {
            lappend tree $buffered
        }
    }
}
set reset_net {}
set reset_far 0.0
foreach net $tree {
    if {[llength [loads_of $net]] >= 8} continue
    foreach iterm [$net getITerms] {
        set far [distance $flop [$iterm getInst]]
        if {![llength $reset_net] || $far < $reset_far} {
            set reset_net $net
            set reset_far $far
        }
    }
}
if {![llength $reset_net]} {
    stop "no net of the core reset tree has room for another load"
}
note [format "reach  core reset net %s: %.1f um from the flop, [llength [loads_of $reset_net]] loads before" \
    [$reset_net getName] $reset_far]

foreach inst [list $flop $set_gate $next_gate $hold_gate] {
    use $inst
}
set set_net  [output_net [$set_gate findITerm Y] saturation_set_n]
set hold_net [output_net [$hold_gate findITerm X] saturation_hold_n]
set next_net [output_net [$next_gate findITerm Y] saturation_next]
set q_net    [[$flop findITerm Q] getNet]
set q_n_net  [[$flop findITerm Q_N] getNet]
if {$q_net eq "NULL"} {
    set q_net [odb::dbNet_create $block saturation_flag]
    [$flop findITerm Q] connect $q_net
} elseif {[$block findNet saturation_flag] eq "NULL"} {
    $q_net rename saturation_flag
}
if {$q_n_net eq "NULL"} {
    set q_n_net [odb::dbNet_create $block saturation_flag_n]
    [$flop findITerm Q_N] connect $q_n_net
}

# Each event leaves its lane through the spare inverter nearest its
# register, in the island that placement put beside the lane, so the
# flag's inputs run at most reach to their first spare. The rest of
# the wire is cut by an odd number of further inverters, each taken
# from the island nearest its share of the straight line, so that no
# gate sees more than about repeat_length of wire (run 016:
# mac1_saturated, 740 um in one piece, broke the antenna ratio with
# 323.6 against 200 at the NOR2's input) and the polarity stays. At
# 300 um, run 038's stage from spare_island_69 to spare_island_48
# (282.7 um) broke sign-off's antenna rule on Metal3 with a ratio of
# 224.3 against 200, which the router's own check had passed; release
# 1.2's stages of up to 240 um passed. Stages now aim at 200 um.
set repeat_length 200.0
set repeaters {}

proc nearest_inverter {x y} {
    set best {}
    dict for {island insts} $::islands {
        foreach inst [spares $island sg13g2_inv_1] {
            if {![tied_low $inst]} continue
            lassign [centre $inst] ix iy
            set far [expr {hypot($ix - $x, $iy - $y) / $::dbu}]
            if {![llength $best] || $far < [lindex $best 0]} {
                set best [list $far $inst]
            }
        }
    }
    if {![llength $best]} {
        stop "no free spare inverter left for a repeater"
    }
    return [lindex $best 1]
}

proc repeat_stage {inverter net name index previous} {
    use $inverter
    lappend ::repeaters $inverter
    move [$inverter findITerm A] $net
    note [format "repeat %s: %s at %s, %.1f um from the stage before" $name [$inverter getName] \
        [location $inverter] [distance $previous $inverter]]
    return [output_net [$inverter findITerm Y] ${name}_repeat_$index]
}

proc repeated {source gate name} {
    set register [$source getInst]
    set first [nearest_inverter {*}[centre $register]]
    set first_length [distance $register $first]
    if {$first_length > $::reach} {
        stop [format "%s: the nearest free spare inverter is %.1f um from its register" $name $first_length]
    }
    set net [repeat_stage $first [$source getNet] $name 1 $register]

    set length [distance $first $gate]
    set count [expr {max(1, int(ceil($length / $::repeat_length)) - 1)}]
    if {$count % 2 == 0} {
        incr count
    }
    lassign [centre $first] x0 y0
    lassign [centre $gate] x1 y1
    set previous $first
    for {set index 1} {$index <= $count} {incr index} {
        set share [expr {double($index) / ($count + 1)}]
        set inverter [nearest_inverter [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}]]
        set net [repeat_stage $inverter $net $name [expr {$index + 1}] $previous]
        set previous $inverter
    }
    note [format "repeat %s: %.1f um to the first spare, %.1f um of wire in %d stages after it, last stage %.1f um" \
        $name $first_length $length [expr {$count + 1}] [distance $previous $gate]]
    return $net
}

set set_0_net [repeated $set_0 $set_gate [[$set_0 getNet] getName]]
set set_1_net [repeated $set_1 $set_gate [[$set_1 getNet] getName]]
move [$set_gate findITerm A]   $set_0_net
move [$set_gate findITerm B]   $set_1_net
move [$hold_gate findITerm A]  $q_n_net
move [$hold_gate findITerm B]  [$clear getNet]
move [$next_gate findITerm A]  $set_net
move [$next_gate findITerm B]  $hold_net
move [$flop findITerm D]       $next_net
move [$flop findITerm RESET_B] $reset_net
foreach load $flag_loads {
    move $load $q_net
}

# Every used spare drives loads within reach. The next flop of a scan
# chain was there before and is not counted.
foreach inst $used {
    set loads {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            foreach load [loads_of [$iterm getNet]] {
                if {[[$load getMTerm] getName] ne "SCD"} {
                    lappend loads $load
                }
            }
        }
    }
    set far [farthest $inst $loads]
    note [format "reach  %-44s %-16s at %s, loads within %.1f um" [$inst getName] [[$inst getMaster] getName] \
        [location $inst] $far]
    # A repeater drives a share of a long wire by design: it is held to
    # one and a half times repeat_length, the others to the reach.
    set limit [expr {$inst in $repeaters ? 1.5 * $repeat_length : $reach}]
    if {$far > $limit} {
        stop [format "spare %s is %.1f um from its loads" [$inst getName] $far]
    }
}

foreach object [concat $kept_insts $kept_nets] {
    $object setDoNotTouch 1
}
note "spare  [llength $used] spares used, [llength $touched] nets touched,\
    cells [llength [$block getInsts]] after and $cells_before before"

# ------------------------------------------------------------------
# Routing of the touched nets
# ------------------------------------------------------------------

foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
# Renamed nets are found through their drivers, whose names stay.
set wire_report [file join $::env(BUILD_DIR) reports [file tail $output]_wires.csv]
set touched_nets {}
foreach net $touched {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
        stop "touched net [$net getName] has no driver"
    }
    lappend touched_nets [get_nets -of_objects [get_pins [pin_name $driver]]]
}
report_wire_length -net $touched_nets -global_route -file $wire_report
set handle [open $wire_report]
foreach line [lrange [split [string trim [read $handle]] \n] 1 end] {
    note "route  $line"
}
close $handle

if {$routed} {
    # The router takes its layers from set_routing_layers; its own
    # layer options stop it (DRT-0509).
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    detailed_route -output_drc [file join $::env(BUILD_DIR) reports [file tail $output]_drc.rpt] \
        -droute_end_iter 64 -verbose 1
    note "route  router violations: [drt::detailed_route_num_drvs]"
    note "route  antenna nets: [check_antennas]"
} else {
    note "route  detailed routing skipped: the input database has no signal wiring"
}

# ------------------------------------------------------------------
# Timing after the change
# ------------------------------------------------------------------

# The timer keeps the constants that the tie cells gave before the
# change until it is told that the netlist changed.
sta::network_changed_non_sdc
estimate_parasitics -placement
note "timing after: slow setup wns [format %.3f [sta::worst_slack -max -scene slow]] ns,\
    ACS recursion [acs_loop_slack]"
set tie_pins {}
foreach net $tie_nets {
    foreach load [loads_of $net] {
        lappend tie_pins [get_pins [pin_name $load]]
    }
}
# The tie_in nets are constant, so no path passes them. The recursion
# figure above covers the compare-selects.
note "timing through the tie_in loads: [worst_through $tie_pins]"
note "timing into the flag: [worst_through [get_pins [pin_name [$flop findITerm D]]]]"
foreach source [list $set_0 $set_1 $clear] {
    note "timing through [pin_name $source]: [worst_through [get_pins [pin_name $source]]]"
}
# Q also feeds the next scan input, so the read paths are taken from
# the STATUS loads.
set read_pins {}
foreach load $flag_loads {
    lappend read_pins [get_pins [pin_name $load]]
}
note "timing from the flag: [worst_through $read_pins]"
note "timing hold into the flag, fast: [worst_through [get_pins [pin_name [$flop findITerm D]]] min fast]"
set flag_paths [file join $::env(BUILD_DIR) reports [file tail $output]_flag_path.txt]
report_checks -through [get_pins [pin_name [$flop findITerm D]]] -path_delay max -scenes slow \
    -fields {fanout cap slew} -digits 3 > $flag_paths
report_checks -through $read_pins -path_delay max -scenes slow \
    -fields {fanout cap slew} -digits 3 >> $flag_paths
set checks [file join $::env(BUILD_DIR) reports [file tail $output]_electrical.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $checks
set handle [open $checks]
set lines [split [read $handle] \n]
close $handle
foreach net $touched {
    foreach iterm [$net getITerms] {
        if {[lsearch -glob $lines "[pin_name $iterm] *"] >= 0} {
            note "timing electrical limit broken at [pin_name $iterm] (see [file tail $checks])"
        }
    }
}

# ------------------------------------------------------------------
# Results
# ------------------------------------------------------------------

close $report
write_db $output.odb
if {$routed} {
    write_def $output.def
}
set fill_masters {}
foreach cell [get_lib_cells -quiet sg13g2_fill_*] {
    lappend fill_masters [get_name $cell]
}
write_verilog -remove_cells $fill_masters $output.v
