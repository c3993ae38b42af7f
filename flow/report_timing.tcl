# ------------------------------------------------------------------
# report_timing.tcl     slow-corner setup of one stage and mode
# ------------------------------------------------------------------

set stage   $::env(STAGE_DB)
set mode    $::env(MODE)
set corners slow
set input_db $::env(BUILD_DIR)/$stage.odb
source $::env(PROJECT_DIR)/flow/load.tcl

estimate_parasitics -placement

set wns [sta::format_time [sta::worst_slack_cmd max] 3]
set tns [sta::format_time [sta::total_negative_slack_cmd max] 3]
puts "timing $stage $mode slow wns $wns tns $tns"

report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {capacitance slew fanout}
