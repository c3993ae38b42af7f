# ------------------------------------------------------------------
# views.tcl     typical corner and constraint views
# ------------------------------------------------------------------

# The final stage writes the slow and fast views, scaled to maximum
# and minimum RC in load.tcl. The typical view takes the nominal
# extraction as it stands.
set typ_rc_factor 1.0

set final_dir $::env(FINAL_DIR)
set views_dir $::env(VIEWS_DIR)
set input_db  $final_dir/downham_dsp.odb
set ::clock_tree_built 1
file mkdir $views_dir

# ------------------------------------------------------------------
# Constraints of one mode
# ------------------------------------------------------------------

# VIEW_GRADE names the func constraints of one grade, whose period
# CORE_CLK_PERIOD gives.
if {[info exists ::env(VIEW_MODE)]} {
    set mode $::env(VIEW_MODE)
    set name $mode
    if {[info exists ::env(VIEW_GRADE)]} {
        append name _$::env(VIEW_GRADE)
    }
    set corners {slow}
    source $::env(PROJECT_DIR)/flow/load.tcl
    write_sdc -no_timestamp $views_dir/downham_dsp_$name.sdc
    exit 0
}

# ------------------------------------------------------------------
# Libraries, database and constraints of the typical corner
# ------------------------------------------------------------------

# load.tcl scales wire RC for slow and fast only, so this session
# loads the design itself. The final stage has already checked the
# same database against the same constraints. One corner per session,
# because with several loaded write_timing_model gives the fast view
# the slow corner's delays.
set corner $::env(VIEW_CORNER)
if {$corner ne "typ"} {
    puts "Error: views.tcl writes the typ corner, final.tcl the others"
    exit 1
}
define_corners $corner
foreach lib $::env(TYP_LIB_FILES) {
    read_liberty -corner $corner $lib
}
read_db $input_db

# write_timing_model counts a port's driving cell into every arc,
# so the views are timed with bare ports.
rename ::set_driving_cell ::flow_set_driving_cell
proc ::set_driving_cell {args} {}
read_sdc $::env(PROJECT_DIR)/constraints/func.sdc

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

# Nothing is written to the database after extraction, which drops
# the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
adjust_rc -res_factor $typ_rc_factor -cc_factor $typ_rc_factor -gndc_factor $typ_rc_factor
write_spef $views_dir/downham_dsp_$corner.spef
read_spef  $views_dir/downham_dsp_$corner.spef

# ------------------------------------------------------------------
# Timing view
# ------------------------------------------------------------------

puts [format "timing views %s setup wns %s tns %s  hold wns %s tns %s" $corner \
    [sta::format_time [sta::worst_slack_cmd max] 3] \
    [sta::format_time [sta::total_negative_slack_cmd max] 3] \
    [sta::format_time [sta::worst_slack_cmd min] 3] \
    [sta::format_time [sta::total_negative_slack_cmd min] 3]]

# The model's arcs count from the clock ports, so the source latency
# that the chip sets is left out.
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name downham_dsp_$corner \
    $views_dir/downham_dsp_$corner.lib
