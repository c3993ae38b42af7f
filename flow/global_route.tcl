# ------------------------------------------------------------------
# global_route.tcl     global routing and repair on its parasitics
# ------------------------------------------------------------------

# The tree is built, so the constraints read the port budgets from
# the mean clock arrival.
set ::clock_tree_built 1
set input_db $::env(BUILD_DIR)/cts.odb
source $::env(PROJECT_DIR)/flow/load.tcl

set block [ord::get_db_block]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_buf_1}

set report_name [file join $::env(BUILD_DIR) reports global_route.txt]
set report [open $report_name w]

# ------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------

# Crowding on Metal2 slows the detailed router most, so the lower
# layers keep the most room in reserve. The wide channel carries its
# traffic on Metal3 and Metal5 alone, and at 0.50 on Metal3 it
# overflowed, so Metal3 keeps 0.35.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.50
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.10

# The tree builder gives its trunk nets a non-default rule. Where such
# a net is congested, the global router relaxes it and restarts its
# whole overflow loop, once for each net, so the clock nets are
# routed with the default rule instead.
set ndr_nets 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr ndr_nets
    }
}
note "non-default rules taken off $ndr_nets clock nets"

# The congestion table that the router prints last gives the overflow.
proc routed {args} {
    set report_file ""
    set index [lsearch -exact $args -congestion_report_file]
    if {$index >= 0} {
        set report_file [lindex $args [expr {$index + 1}]]
        file delete $report_file
    }
    utl::teeStringBegin
    global_route {*}$args
    set route_log [utl::teeStringEnd]
    set overflow {}
    foreach line [split $route_log \n] {
        if {[regexp {^Total\s.*?(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $line -> horizontal vertical total]} {
            set overflow [list $horizontal $vertical $total]
        }
    }
    # An incremental run prints no table. The router writes its
    # congestion report, one entry for each overflowing edge, only when
    # overflow is left, so the report is removed before each run.
    if {$overflow eq ""} {
        if {[lsearch -exact $args -end_incremental] < 0 || $report_file eq ""} {
            puts "Error: no congestion table from the global router"
            exit 1
        }
        set entries 0
        if {[file exists $report_file]} {
            set handle [open $report_file]
            set entries [regexp -all -line {^violation type:} [read $handle]]
            close $handle
        }
        set overflow [list - - $entries]
    }
    return $overflow
}

set overflow [routed -congestion_iterations 50 -allow_congestion -verbose \
    -congestion_report_file [file join $::env(BUILD_DIR) reports congestion.rpt]]
note "overflow global route: horizontal [lindex $overflow 0] vertical [lindex $overflow 1] total [lindex $overflow 2]"

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
timing_report global
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {fanout cap slew} \
    -digits 3 > [file join $::env(BUILD_DIR) reports route_paths_global.txt]

if {[lindex $overflow 2] > 0} {
    write_db $::env(BUILD_DIR)/global_route_congested.odb
    puts "Error: global routing left [lindex $overflow 2] overflow, no repair or detailed routing started"
    exit 1
}

# ------------------------------------------------------------------
# Repair on global-route parasitics
# ------------------------------------------------------------------

# Wires that the placement estimate drew short can be long once
# routed, so slew and setup are repaired again, and the moved cells'
# nets are routed again after each legalization.
# Slew and capacitance keep 20% in hand for the antenna diodes that
# come after detailed routing (run 013: the worst slew miss, 4.05 ns,
# lay on a net with a diode).
repair_design -slew_margin 20 -cap_margin 20
source $::env(PROJECT_DIR)/flow/weak_drivers.tcl
buffer_weak_drivers routed
global_route -start_incremental
detailed_placement
set overflow [routed -end_incremental \
    -congestion_report_file [file join $::env(BUILD_DIR) reports congestion_repair_design.rpt]]

estimate_parasitics -global_routing
# Margins on the corner-scaled estimate, for the step from global
# routes to extracted wiring
set setup_margin 0.05
set hold_margin  0.05
repair_setup_without_chains repaired {estimate_parasitics -global_routing} -setup_margin $setup_margin -repair_tns 100
repair_hold $hold_margin
global_route -start_incremental
detailed_placement
set overflow [routed -end_incremental \
    -congestion_report_file [file join $::env(BUILD_DIR) reports congestion_repair_timing.rpt]]
note "overflow repaired: horizontal [lindex $overflow 0] vertical [lindex $overflow 1] total [lindex $overflow 2]"

estimate_parasitics -global_routing
timing_report repaired
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {fanout cap slew} \
    -digits 3 > [file join $::env(BUILD_DIR) reports route_paths_repaired.txt]

# ------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------

# A margin of 30% on the ratio covers the difference between the
# global routes and the detailed wiring.
set diode sg13g2_antennanp
repair_antennas $diode -iterations 5 -ratio_margin 30
check_placement -verbose
set diode_count [llength [get_cells -quiet -filter "ref_name == $diode" *]]
note "antenna diodes after global route: $diode_count"

connect_supplies
close $report
write_guides [file join $::env(BUILD_DIR) route.guide]
write_db $::env(BUILD_DIR)/global_route.odb

if {[lindex $overflow 2] > 0} {
    puts "Error: repair left [lindex $overflow 2] overflow, detailed routing not started"
    exit 1
}
