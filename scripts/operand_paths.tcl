# ------------------------------------------------------------------
# operand_paths.tcl     worst operand-bus paths of a routed layout
# ------------------------------------------------------------------

# Reads CHECK_DB (default the final database) with the slow-corner
# parasitics beside it and prints, for each operand bus and target,
# the worst setup path: slack, cell stages and the summed half-perimeter
# of its nets. Any bus
# without a timed path, or a missing input, stops the script.

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow"}]
set input_db  [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/final/downham_dsp.odb"}]
set spef      [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "[file rootname $input_db]_slow.spef"}]
set ::clock_tree_built 1
set corners slow

foreach file [list $input_db $spef] {
    if {![file exists $file]} {
        puts "Error: $file not found"
        exit 1
    }
}
source $::env(PROJECT_DIR)/flow/load.tcl
read_spef $spef

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Buses and their targets. RI is the register read index of stage B,
# which selects the register file's output.
set buses {
    X  x_memory_bank*.read_data*
    Y  y_memory_bank*.read_data*
    RF register_file.entry*
    RI operand_stage.b_*
}
set targets {
    {lane 0}        {operand_stage.e2_alu0* operand_stage.e2_mac0*}
    {lane 1}        {operand_stage.e2_alu1* operand_stage.e2_mac1*}
    {register file} {register_file.entry*}
}

source $::env(PROJECT_DIR)/scripts/path_nets.tcl

set missing 0
foreach {bus sources} $buses {
    foreach {target patterns} $targets {
        if {$bus in {RF RI} && $target eq "register file"} continue
        set ends [find_timing_paths -from [get_cells $sources] -to [get_cells $patterns] \
            -path_delay max -group_path_count 1]
        if {[llength $ends] == 0} {
            puts "Error: no timed path from the $bus bus to $target"
            incr missing
            continue
        }
        set end [lindex $ends 0]
        set points [get_property $end points]
        set drivers [path_drivers $end]
        set first [get_full_name [get_property [lindex $points 0] pin]]
        set last  [get_full_name [get_property [lindex $points end] pin]]
        puts [format "operand %-2s to %-13s slack %7.3f ns  %2d stages  %7.1f um  %s to %s" \
            $bus $target [get_property $end slack] [expr {[llength $drivers] - 1}] \
            [expr {double([path_span $drivers]) / $dbu}] $first $last]
    }
}
if {$missing} {
    exit 1
}
