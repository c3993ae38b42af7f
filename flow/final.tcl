# ------------------------------------------------------------------
# final.tcl     final database, netlist, abstract and timing views
# ------------------------------------------------------------------

# Run once without VIEW_CORNER for the database, DEF, netlist and
# abstract, then once for each corner for its parasitics and Liberty
# view. With several corners in one session, the fast view takes the
# slow clock-to-output and hides hold misses at the top.
set final_dir $::env(FINAL_DIR)
set ::clock_tree_built 1

if {[info exists ::env(VIEW_CORNER)]} {
    set corners [list $::env(VIEW_CORNER)]
    set input_db $final_dir/downham_dsp.odb

    # write_timing_model counts a port's driving cell into every arc,
    # so the views are timed with bare ports.
    rename ::set_driving_cell ::flow_set_driving_cell
    proc ::set_driving_cell {args} {}
} else {
    set input_db $::env(BUILD_DIR)/routed_eco.odb
}
source $::env(PROJECT_DIR)/flow/load.tcl

set block [ord::get_db_block]

# ------------------------------------------------------------------
# Database, DEF, netlist and abstract
# ------------------------------------------------------------------

if {![info exists ::env(VIEW_CORNER)]} {
    # Ports on the die's edge lie under the stacks of the outermost
    # rail. flow/pdn.tcl leaves stacks within 1 um of a port pin out,
    # and the final layout is checked for them.
    source $::env(PROJECT_DIR)/flow/stacks.tcl
    lassign [remove_supply_stacks [port_pin_boxes] [expr {round(1.0 * [$block getDbUnitsPerMicron])}]] stacks shapes
    puts "final: $stacks supply stacks within 1 um of a port pin"
    if {$stacks > 0} {
        puts "Error: the grid left $stacks supply stacks over port pins"
        exit 1
    }

    # The router's patches are lost in extraction, so the layout is
    # written before any session extracts it.
    write_db  $final_dir/downham_dsp.odb
    write_def $final_dir/downham_dsp.def

    set fill_masters {}
    foreach cell [get_lib_cells -quiet sg13g2_fill_*] {
        lappend fill_masters [get_name $cell]
    }
    write_verilog -remove_cells $fill_masters $final_dir/downham_dsp.v
    write_verilog -include_pwr_gnd -remove_cells $fill_masters $final_dir/downham_dsp_power.v

    write_abstract_lef -bloat_occupied_layers $final_dir/downham_dsp.lef

    # The abstract blocks the whole bounding box on every layer. Its
    # obstructions are cut to the L, so that the chip can use the
    # notch, and TopMetal2 is left to the chip.
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    set width    [expr {[$die xMax] / double($dbu)}]
    set height   [expr {[$die yMax] / double($dbu)}]
    set notch_x  [expr {$width / 2}]
    set notch_y  [expr {$height / 2}]
    set l_boxes  [format "     RECT  0 0 %.3f %.3f ;\n     RECT  0 %.3f %.3f %.3f ;" \
        $width $notch_y $notch_y $notch_x $height]

    set handle [open $final_dir/downham_dsp.lef]
    set lines [split [read $handle] \n]
    close $handle
    set output {}
    set in_obstruction 0
    set skip_layer 0
    foreach line $lines {
        if {[regexp {^\s+OBS\s*$} $line]} {
            set in_obstruction 1
        } elseif {$in_obstruction && [regexp {^\s+END\s*$} $line]} {
            set in_obstruction 0
        } elseif {$in_obstruction && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
            set skip_layer [expr {$layer eq "TopMetal2"}]
            if {$skip_layer} continue
        } elseif {$in_obstruction && [regexp {^\s+RECT } $line]} {
            if {!$skip_layer} {
                lappend output $l_boxes
            }
            continue
        }
        lappend output $line
    }
    set handle [open $final_dir/downham_dsp.lef w]
    puts -nonewline $handle [join $output \n]
    close $handle

    write_sdc -no_timestamp $final_dir/downham_dsp_$mode.sdc
    exit 0
}

# ------------------------------------------------------------------
# Parasitics of one corner
# ------------------------------------------------------------------

set corner [lindex $corners 0]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extracted_corner $corner
write_spef $final_dir/downham_dsp_$corner.spef
read_spef  $final_dir/downham_dsp_$corner.spef

# ------------------------------------------------------------------
# Timing view
# ------------------------------------------------------------------

set wns [sta::format_time [sta::worst_slack_cmd max] 3]
set tns [sta::format_time [sta::total_negative_slack_cmd max] 3]
set hold_wns [sta::format_time [sta::worst_slack_cmd min] 3]
set hold_tns [sta::format_time [sta::total_negative_slack_cmd min] 3]
puts "timing final $corner setup wns $wns tns $tns  hold wns $hold_wns tns $hold_tns"

# The model's arcs count from the clock ports, so the source latency
# that the chip sets is left out.
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name downham_dsp_$corner \
    $final_dir/downham_dsp_$corner.lib
