# ------------------------------------------------------------------
# extracted_timing.tcl     final timing of one mode and corner
# ------------------------------------------------------------------

# The final database with the corner's scaled parasitics, as sign-off
# times it: one corner and one mode a session.
set ::clock_tree_built 1
set mode    $::env(MODE)
set corners [list $::env(CORNER)]
set input_db $::env(FINAL_DIR)/downham_dsp.odb
source $::env(PROJECT_DIR)/flow/load.tcl

read_spef $::env(FINAL_DIR)/downham_dsp_$::env(CORNER).spef

puts [format "timing extracted %-5s %-4s setup wns %7.3f tns %9.3f  hold wns %7.3f tns %9.3f" \
    $mode $::env(CORNER) \
    [sta::worst_slack -max] [sta::total_negative_slack -max] \
    [sta::worst_slack -min] [sta::total_negative_slack -min]]
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {capacitance slew fanout} -digits 3
report_checks -path_delay min -fields {capacitance slew fanout} -digits 3
