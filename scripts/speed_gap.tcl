# ------------------------------------------------------------------
# speed_gap.tcl     func mode setup gap at a shorter core_clk period
# ------------------------------------------------------------------

# Times the func mode of a routed layout at the slow corner with
# core_clk at SPEED_GAP_PERIOD and reports the gap by path class. A
# report, not a check: it fails only when it cannot run.

set build_dir  [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow"}]
set input_db   [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/final/downham_dsp.odb"}]
set spef       [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "[file rootname $input_db]_slow.spef"}]
set period     [expr {[info exists ::env(SPEED_GAP_PERIOD)] ? $::env(SPEED_GAP_PERIOD) : 7.692}]
set output_dir [expr {[info exists ::env(SPEED_GAP_DIR)] ? $::env(SPEED_GAP_DIR) : "$build_dir/checks"}]
set sdc_dir    [expr {[info exists ::env(SPEED_GAP_CONSTRAINTS)] ? $::env(SPEED_GAP_CONSTRAINTS) : "$::env(PROJECT_DIR)/constraints"}]
set sdc        [file normalize [file join $sdc_dir func.sdc]]
set started    [clock seconds]

foreach file [list $input_db $spef $sdc] {
    if {![file readable $file]} {
        puts "Error: cannot read $file"
        exit 1
    }
}
if {![string is double -strict $period] || $period <= 0} {
    puts "Error: SPEED_GAP_PERIOD '$period' is not a period in ns"
    exit 1
}

# ------------------------------------------------------------------
# Slow corner session
# ------------------------------------------------------------------

# As in sign-off: parasitics read before the constraints, for the mean
# clock arrival of the port budgets, and again after set_load.
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $input_db
read_spef $spef

# func.sdc takes the core_clk period and the reset and crossing bounds
# from CORE_CLK_PERIOD. Uncertainty and port budgets stay at their ns
# values. It sources constraints/ports.tcl from the folder above its own.
set ::env(CORE_CLK_PERIOD) $period
set ::clock_tree_built 1
set here [pwd]
cd [file dirname [file dirname $sdc]]
set status [catch {read_sdc $sdc} message]
cd $here
if {$status} {
    puts "Error: $sdc: $message"
    exit 1
}
read_spef $spef

# A period written into func.sdc would be timed instead, unnoticed.
set core_clk [get_clocks -quiet core_clk]
if {[llength $core_clk] != 1} {
    puts "Error: $sdc defines no core_clk"
    exit 1
}
set clock_period [get_property $core_clk period]
if {abs($clock_period - $period) > 0.0005} {
    puts [format "Error: core_clk period %.3f ns in %s, SPEED_GAP_PERIOD %.3f ns" $clock_period $sdc $period]
    exit 1
}

set_operating_conditions -analysis_type on_chip_variation
sta::set_crpr_enabled 1
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set scene [sta::cmd_scene]

# ------------------------------------------------------------------
# Path classes
# ------------------------------------------------------------------

# Each class is a list of start and end instance patterns, and a path
# goes to the first class that one of its pairs matches. The operand
# buses and targets are those of operand_paths.tcl.
set lane0 {operand_stage.e2_alu0* operand_stage.e2_mac0*}
set lane1 {operand_stage.e2_alu1* operand_stage.e2_mac1*}
set classes [list \
    "X memory to lane 0"             [list [list {x_memory_bank*.read_data*} $lane0]] \
    "X memory to lane 1"             [list [list {x_memory_bank*.read_data*} $lane1]] \
    "Y memory to lane 0"             [list [list {y_memory_bank*.read_data*} $lane0]] \
    "Y memory to lane 1"             [list [list {y_memory_bank*.read_data*} $lane1]] \
    "register file to lane 0"        [list [list {register_file.entry*} $lane0]] \
    "register file to lane 1"        [list [list {register_file.entry*} $lane1]] \
    "register index to lane 0"       [list [list {operand_stage.b_*} $lane0]] \
    "register index to lane 1"       [list [list {operand_stage.b_*} $lane1]] \
    "ACS recursion"                  [list [list {acs_unit.path_metrics* acs_unit.lower_metrics* acs_unit.upper_metrics* acs_unit.held.*} \
                                                 {acs_unit.path_metrics* acs_unit.held.* acs_unit.decision_word*}]] \
    "accumulate loop"                [list [list {mac_lane_*.e4_* mac_lane_*.e5_result* register_file.entry*} \
                                                 {mac_lane_*.e5_result* mac_lane_*.saturation_registered*}]] \
    "program and wide-table fetch"   [list [list {program_memory_bank* wide_table_*} {*}] \
                                           [list {*} {program_memory_bank* wide_table_*}]] \
    "other macro paths"              [list [list {*.macro} {*}] [list {*} {*.macro}]] \
    "ports"                          [list [list {<port>} {*}] [list {*} {<port>}]] \
    "other"                          [list [list {*} {*}]] \
]

# Instance of a path end, or <port>
proc owner {pin} {
    if {[$pin is_top_level_port]} {
        return <port>
    }
    return [get_full_name [$pin instance]]
}

proc matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc path_class {start end} {
    foreach {class pairs} $::classes {
        foreach pair $pairs {
            lassign $pair starts ends
            if {[matches $start $starts] && [matches $end $ends]} {
                return $class
            }
        }
    }
}

# ------------------------------------------------------------------
# Endpoint slacks
# ------------------------------------------------------------------

# One path for each endpoint and group. An endpoint in two groups (a
# crossing bound beside its own clock) keeps its worst path.
set worst_end [dict create]
foreach end [find_timing_paths -path_delay max -group_path_count 100000000 -endpoint_path_count 1] {
    set pin_name [get_full_name [$end pin]]
    set slack [get_property $end slack]
    if {![dict exists $worst_end $pin_name] || $slack < [lindex [dict get $worst_end $pin_name] 0]} {
        dict set worst_end $pin_name [list $slack $end]
    }
}
if {[dict size $worst_end] == 0} {
    puts "Error: no timed endpoint"
    exit 1
}

# Register or port name without bit indices, for grouping
proc register_name {name} {
    regsub -all {\[[0-9]+\]} $name {} name
    regsub {\$.*} $name {} name
    return $name
}

set totals [dict create]
set end_class [dict create]
set failing_pairs [dict create]
foreach {class pairs} $classes {
    dict set totals $class [dict create ends 0 failing 0 tns 0.0 worst {}]
}
set all_failing 0
set all_tns 0.0
set all_worst 1e9
dict for {pin_name entry} $worst_end {
    lassign $entry slack end
    set start_owner [owner [get_property $end startpoint]]
    set end_owner [owner [$end pin]]
    set class [path_class $start_owner $end_owner]
    dict set end_class $pin_name $class
    if {$slack < 0} {
        set start_name [expr {$start_owner eq "<port>" ? [get_full_name [get_property $end startpoint]] : $start_owner}]
        set end_name [expr {$end_owner eq "<port>" ? $pin_name : $end_owner}]
        set pair "[register_name $start_name] to [register_name $end_name]"
        dict lappend failing_pairs $class [list $pair $slack]
    }
    dict with totals $class {
        incr ends
        if {$slack < 0} {
            incr failing
            set tns [expr {$tns + $slack}]
        }
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack $end]
        }
    }
    if {$slack < 0} {
        incr all_failing
        set all_tns [expr {$all_tns + $slack}]
    }
    set all_worst [expr {min($all_worst, $slack)}]
}

# ------------------------------------------------------------------
# Worst path of a class
# ------------------------------------------------------------------

source $::env(PROJECT_DIR)/scripts/path_nets.tcl

# Clock pin of each register and macro
set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
    dict set clock_pins [get_full_name [$pin instance]] $pin
}

# The tree above a clock pin, root first: the output pin of each
# buffer, inverter and clock gate on the way.
proc tree_above {iterm} {
    set chain {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_*lgcp_* $master]} {
            set input CLK
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            set input A
        } else {
            break
        }
        set chain [linsert $chain 0 "[$inst getName]/[[$driver getMTerm] getName]"]
        set net [[$inst findITerm $input] getNet]
    }
    return $chain
}

proc arrival {pin_name min_max} {
    set vertex [lindex [[get_pins $pin_name] vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $min_max]
    if {$path eq "NULL"} {
        puts "Error: no clock arrival at $pin_name"
        exit 1
    }
    return [sta::time_sta_ui [$path arrival]]
}

proc db_pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Launch and capture insertion, levels, the shared part of the tree
# and the cost of the 5% derates on the rest: the late launch branch
# was derated by 1.05 and the early capture branch by 0.95. The timer
# removes no pessimism at the clock port itself, so two branches that
# part there share nothing.
proc clock_part {end} {
    set start_pin [get_property $end startpoint]
    set capture_path [$end target_clk_path]
    set start_name ""
    if {![$start_pin is_top_level_port]} {
        set start_name [get_full_name [$start_pin instance]]
    }

    # A port path has one register: its insertion alone is given.
    if {[$start_pin is_top_level_port] && ![[$end pin] is_top_level_port] && $capture_path ne "NULL"} {
        set capture [sta::sta_to_db_pin [$capture_path pin]]
        return [format "clock: input port, capture %.3f ns (%d levels)" \
            [arrival [db_pin_name $capture] min] [llength [tree_above $capture]]]
    }
    if {[[$end pin] is_top_level_port] && [dict exists $::clock_pins $start_name]} {
        set launch [sta::sta_to_db_pin [dict get $::clock_pins $start_name]]
        return [format "clock: output port, launch %.3f ns (%d levels)" \
            [arrival [db_pin_name $launch] max] [llength [tree_above $launch]]]
    }
    if {$start_name eq "" || $capture_path eq "NULL" || [[$capture_path pin] is_top_level_port]} {
        return "clock: no register pair"
    }
    if {![dict exists $::clock_pins $start_name]} {
        return "clock: no clock pin at $start_name"
    }
    set launch [sta::sta_to_db_pin [dict get $::clock_pins $start_name]]
    set capture [sta::sta_to_db_pin [$capture_path pin]]
    set launch_tree [tree_above $launch]
    set capture_tree [tree_above $capture]
    set shared 0
    while {$shared < [llength $launch_tree] && $shared < [llength $capture_tree]
           && [lindex $launch_tree $shared] eq [lindex $capture_tree $shared]} {
        incr shared
    }
    set launch_late [arrival [db_pin_name $launch] max]
    set capture_early [arrival [db_pin_name $capture] min]
    if {$shared > 0} {
        set branch [lindex $launch_tree [expr {$shared - 1}]]
        set branch_late [arrival $branch max]
        set branch_early [arrival $branch min]
    } else {
        set branch "the port"
        set branch_late 0.0
        set branch_early 0.0
    }
    set launch_own [expr {$launch_late - $branch_late}]
    set capture_own [expr {$capture_early - $branch_early}]
    set derate_cost [expr {$launch_own * 0.05 / 1.05 + $capture_own * 0.05 / 0.95}]
    return [format "clock: launch %.3f ns (%d levels), capture %.3f ns (%d levels), %d levels shared to %s (pessimism removed %.3f ns), unshared %.3f + %.3f ns, derate cost %.3f ns" \
        $launch_late [llength $launch_tree] $capture_early [llength $capture_tree] $shared $branch \
        [expr {$branch_late - $branch_early}] $launch_own $capture_own $derate_cost]
}

# Stages, summed wire and the weakest driver of a path: the cell
# output with the largest slew, rise or fall, and the load on its net
proc data_part {end} {
    set drivers [path_drivers $end]
    set weakest {}
    foreach pin $drivers {
        if {[$pin is_top_level_port] || [db_net $pin] eq "NULL"} continue
        set slew [get_property $pin slew_max]
        if {$weakest eq "" || $slew > [lindex $weakest 0]} {
            set net [db_net $pin]
            set fanout [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
            set sta_net [get_nets -of_objects $pin]
            set load [expr {[$sta_net capacitance $::scene max] * 1e15}]
            set wire [expr {[$sta_net wire_capacitance $::scene max] * 1e15}]
            set weakest [list $slew [get_full_name $pin] [get_property [$pin instance] ref_name] $load $wire $fanout]
        }
    }
    set driver "weakest driver: none, no cell on the path"
    if {$weakest ne ""} {
        lassign $weakest slew name cell load wire fanout
        set driver [format "weakest driver: %s (%s) slew %.3f ns, load %.1f fF (wire %.1f fF), fanout %d" \
            $name $cell $slew $load $wire $fanout]
    }
    return [list [expr {[llength $drivers] - 1}] [expr {double([path_span $drivers]) / $::dbu}] $driver]
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

file mkdir $output_dir
set report_file [file join $output_dir speed_gap.txt]
set report [open $report_file w]
proc line {text} {
    puts $text
    puts $::report $text
}

line [format "speed_gap: func mode, slow corner, core_clk %.3f ns (%.1f MHz)" $period [expr {1000.0 / $period}]]
line "speed_gap: database $input_db"
line "speed_gap: parasitics $spef"
line "speed_gap: constraints $sdc"
line [format "speed_gap total: WNS %.4f ns, TNS %.3f ns, %d failing endpoints of %d" \
    $all_worst $all_tns $all_failing [dict size $worst_end]]
line ""

proc describe {class end} {
    set slack [get_property $end slack]
    set end_name [get_full_name [$end pin]]
    set owner [dict get $::end_class $end_name]
    set note [expr {$owner eq $class ? "" : " (the endpoint's worst path is in $owner)"}]
    lassign [data_part $end] stages length driver
    return [list $slack [list "$class: slack [format %.4f $slack] ns" \
        "    [get_full_name [get_property $end startpoint]] to $end_name$note" \
        [format "    %d stages, %.1f um of wire" $stages $length] \
        "    $driver" \
        "    [clock_part $end]"]]
}

# Path ends of one search are freed by the next, so each is read
# before the next search: first the worst endpoint of each class.
set details [dict create]
foreach {class pairs} $classes {
    set worst [dict get $totals $class worst]
    if {$worst ne ""} {
        dict set details $class [describe $class [lindex $worst 1]]
    }
}

# Then the worst path of each class wherever it ends, where the class
# has patterns to search by. A path that the class order gives to an
# earlier class is passed over.
foreach {class pairs} $classes {
    if {$class in {ports other}} continue
    foreach pair $pairs {
        lassign $pair starts ends
        set arguments {}
        if {$starts ne "*"} {
            lappend arguments -from [get_cells $starts]
        }
        if {$ends ne "*"} {
            lappend arguments -to [get_cells $ends]
        }
        foreach found [find_timing_paths -path_delay max -group_path_count 20 {*}$arguments] {
            set found_class [path_class [owner [get_property $found startpoint]] [owner [$found pin]]]
            if {$found_class ne $class} continue
            set slack [get_property $found slack]
            if {![dict exists $details $class] || $slack < [lindex [dict get $details $class] 0]} {
                dict set details $class [describe $class $found]
            }
        }
    }
    if {![dict exists $details $class]} {
        puts "Error: no timed path in class $class"
        exit 1
    }
}

# The endpoints against the timer's own worst and total slack
set timer_worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set timer_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
if {abs($timer_worst - $all_worst) > 0.0005 || abs($timer_tns - $all_tns) > 0.001} {
    puts "Error: endpoints give WNS $all_worst and TNS $all_tns ns, the timer $timer_worst and $timer_tns ns"
    exit 1
}

line "Each endpoint counts in the class of its worst path, and the worst path of a class can end at an endpoint of another."
line ""
line [format "%-30s %9s %8s %10s %10s %10s" class endpoints failing "TNS ns" "end WNS" "path WNS"]
set sum_failing 0
set sum_ends 0
foreach {class pairs} $classes {
    dict with totals $class {}
    incr sum_failing $failing
    incr sum_ends $ends
    set end_text -
    if {$worst ne ""} {
        set end_text [format %.3f [lindex $worst 0]]
    }
    line [format "%-30s %9d %8d %10.3f %10s %10.3f" $class $ends $failing $tns $end_text \
        [lindex [dict get $details $class] 0]]
}
line [format "%-30s %9d %8d" "sum of classes" $sum_ends $sum_failing]
if {$sum_failing != $all_failing || $sum_ends != [dict size $worst_end]} {
    puts "Error: the classes hold $sum_failing failing endpoints of $sum_ends, not $all_failing of [dict size $worst_end]"
    exit 1
}
line ""
line "Classes in the order they are matched (start instance patterns to end instance patterns)"
foreach {class pairs} $classes {
    line "$class: [join [lmap pair $pairs {format "{%s} to {%s}" {*}$pair}] ", or "]"
}
line ""
line "Failing endpoints of each class by start and end register, ten groups at most, by TNS"
foreach {class pairs} $classes {
    if {![dict exists $failing_pairs $class]} continue
    set groups [dict create]
    foreach entry [dict get $failing_pairs $class] {
        lassign $entry pair slack
        if {[dict exists $groups $pair]} {
            lassign [dict get $groups $pair] count tns worst
        } else {
            lassign {0 0.0 0.0} count tns worst
        }
        dict set groups $pair [list [incr count] [expr {$tns + $slack}] [expr {min($worst, $slack)}]]
    }
    set rows [lsort -real -index 2 [lmap {pair figures} $groups {list $pair {*}$figures}]]
    line "$class: [dict size $groups] groups"
    foreach row [lrange $rows 0 9] {
        lassign $row pair count tns worst
        line [format "    %4d endpoints  TNS %8.3f  WNS %7.3f  %s" $count $tns $worst $pair]
    }
}
line ""
line "Worst path of each class"
foreach {class pairs} $classes {
    foreach text [lindex [dict get $details $class] 1] {
        line $text
    }
}
line ""
line [format "speed_gap: %d endpoints classified in %d s" [dict size $worst_end] [expr {[clock seconds] - $started}]]
close $report
