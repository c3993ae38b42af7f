# ------------------------------------------------------------------
# views.tcl     Liberty, SPEF or SDC view of one session
# ------------------------------------------------------------------

# Wire RC of each corner. Sign-off extracts about 11% above nominal
# at the slow corner and 11% below at the fast one, so the views are
# scaled the same way.
set rc_factors {slow 1.11 typ 1.0 fast 0.89}

set final_dir $::env(FINAL_DIR)
set views_dir $::env(VIEWS_DIR)
set input_db  $final_dir/downham_dsp.odb
set ::clock_tree_built 1
file mkdir $views_dir

# ------------------------------------------------------------------
# Constraints of one mode
# ------------------------------------------------------------------

if {[info exists ::env(VIEW_MODE)]} {
    set mode $::env(VIEW_MODE)
    set corners {slow}
    source $::env(PROJECT_DIR)/flow/load.tcl
    write_sdc -no_timestamp $views_dir/downham_dsp_$mode.sdc
    exit 0
}

# ------------------------------------------------------------------
# Parasitics of one corner
# ------------------------------------------------------------------

# One corner per session. With several loaded, write_timing_model
# gives the fast view the slow corner's delays.
set corner $::env(VIEW_CORNER)
if {![dict exists $rc_factors $corner]} {
    puts "Error: no RC factor for corner $corner"
    exit 1
}
set corners [list $corner]

# write_timing_model counts a port's driving cell into every arc,
# so the views are timed with bare ports.
rename ::set_driving_cell ::flow_set_driving_cell
proc ::set_driving_cell {args} {}
source $::env(PROJECT_DIR)/flow/load.tcl

# Nothing is written to the database after this point, because
# extraction drops the router's patches.
set factor [dict get $rc_factors $corner]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
adjust_rc -res_factor $factor -cc_factor $factor -gndc_factor $factor
write_spef $views_dir/downham_dsp_$corner.spef
read_spef  $views_dir/downham_dsp_$corner.spef

# ------------------------------------------------------------------
# Timing view
# ------------------------------------------------------------------

puts [format "timing views %-4s rc %.2f setup wns %s tns %s  hold wns %s tns %s" \
    $corner $factor \
    [sta::format_time [sta::worst_slack_cmd max] 3] \
    [sta::format_time [sta::total_negative_slack_cmd max] 3] \
    [sta::format_time [sta::worst_slack_cmd min] 3] \
    [sta::format_time [sta::total_negative_slack_cmd min] 3]]

# The model's arcs count from the clock ports, so the source latency
# that the chip sets is left out.
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name downham_dsp_$corner \
    $views_dir/downham_dsp_$corner.lib
