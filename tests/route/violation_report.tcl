# ------------------------------------------------------------------
# violation_report.tcl     the router-report reader of route_repair.tcl
# ------------------------------------------------------------------

# Runs the procedure violation_nets, taken from flow/route_repair.tcl
# as it stands, on one report that REPORT names, against the count
# that EXPECTED gives, on the database that CHECK_DB names. It prints
# the count and the nets it returns, or stops with the reader's error.

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

set handle [open $::env(PROJECT_DIR)/flow/route_repair.tcl]
set text [read $handle]
close $handle
set start [string first "proc violation_nets " $text]
if {$start < 0} {
    puts "Error: flow/route_repair.tcl has no procedure violation_nets"
    exit 1
}
# The procedure ends at the first closing brace in column one.
set end [string first "\n\}" $text $start]
if {$end < 0} {
    puts "Error: violation_nets does not end in flow/route_repair.tcl"
    exit 1
}
incr end
eval [string range $text $start $end]

lassign [violation_nets $::env(REPORT) $::env(EXPECTED)] count nets
set names {}
foreach net $nets {
    lappend names [$net getName]
}
puts "violation_report: $count violations on nets: [join $names { }]"
