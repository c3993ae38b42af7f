# ------------------------------------------------------------------
# macro_paths.tcl     macro read paths after global placement
# ------------------------------------------------------------------

# For every macro output pin: the distance to the register it feeds,
# the load on its net and the slack of its read path, at the slow
# corner with placement parasitics. Read paths are F2 (program
# memory), D2 (wide table), M (X and Y memory) and the traceback read
# of the survivor memory.

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow"}]
set mode    func
set corners slow
set input_db $build_dir/global_place.odb
if {![file readable $input_db]} {
    puts "Error: cannot read $input_db"
    exit 1
}
source $::env(PROJECT_DIR)/flow/load.tcl

estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set scene [sta::find_scene slow]

# Output load limit of the SRAM macros' Liberty (64 fF)
set load_limit 64.0

set stages [dict create program_memory F2 wide_table D2 x_memory M y_memory M survivor_memory TB]

set table [open $build_dir/reports/macro_paths.tsv w]
puts $table "pin\tstage\tdistance_um\tload_ff\tlimit_ff\tslack_ns\tregister"

set summary [dict create]
set pins 0
foreach cell [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] {
    set inst [sta::sta_to_db_inst $cell]
    set wrapper [lindex [split [$inst getName] .] 0]
    regsub {_bank[01]$|_(low|high)$} $wrapper {} kind
    set stage [dict get $stages $kind]

    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "OUTPUT"} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lassign [$iterm getAvgXY] found pin_x pin_y
        if {!$found} {
            set pin_x [[$inst getBBox] xMin]
            set pin_y [[$inst getBBox] yMin]
        }

        set farthest 0.0
        set register ""
        foreach sink [$net getITerms] {
            if {$sink eq $iterm} continue
            set sink_inst [$sink getInst]
            set box [$sink_inst getBBox]
            set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) +
                                 abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)) / double($dbu)}]
            if {$distance >= $farthest} {
                set farthest $distance
                set register [$sink_inst getName]
            }
        }

        set pin_name "[$inst getName]/[$mterm getName]"
        set sta_pin [get_pins $pin_name]
        set sta_net [get_nets -of_objects $sta_pin]
        set load [expr {[$sta_net capacitance $scene max] * 1e15}]
        set slack [get_property $sta_pin slack_max]

        puts $table [format "%s\t%s\t%.1f\t%.1f\t%.0f\t%s\t%s" $pin_name $stage $farthest $load $load_limit $slack $register]
        incr pins

        set key "$wrapper $stage"
        if {![dict exists $summary $key]} {
            dict set summary $key [list 0.0 0.0 1e9]
        }
        lassign [dict get $summary $key] worst_distance worst_load worst_slack
        if {[string is double -strict $slack]} {
            set worst_slack [expr {min($worst_slack, $slack)}]
        }
        dict set summary $key [list [expr {max($worst_distance, $farthest)}] [expr {max($worst_load, $load)}] $worst_slack]
    }
}
close $table

puts [format "%-22s %-5s %12s %10s %10s" macro stage distance_um load_ff slack_ns]
dict for {key values} $summary {
    lassign $key wrapper stage
    lassign $values distance load slack
    puts [format "%-22s %-5s %12.1f %10.1f %10.3f" $wrapper $stage $distance $load $slack]
}
puts "macro_paths: $pins output pins, table in $build_dir/reports/macro_paths.tsv"
if {$pins == 0} {
    puts "Error: no macro output pin found"
    exit 1
}
