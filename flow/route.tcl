# ------------------------------------------------------------------
# route.tcl     global and detailed routing, antennas and fill
# ------------------------------------------------------------------

# The tree is built, so the constraints read the port budgets from
# the mean clock arrival.
set ::clock_tree_built 1
set input_db $::env(BUILD_DIR)/cts.odb
source $::env(PROJECT_DIR)/flow/load.tcl

set block [ord::get_db_block]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

set report_name [file join $::env(BUILD_DIR) reports route.txt]
set report [open $report_name w]

proc note {text} {
    puts $text
    puts $::report $text
    flush $::report
}

proc timing_report {stage} {
    foreach corner {slow fast} {
        note [format "timing %-8s %-4s setup wns %7.3f tns %10.3f  hold wns %7.3f tns %10.3f" \
            $stage $corner \
            [sta::worst_slack -max -scene $corner] \
            [sta::total_negative_slack -max -scene $corner] \
            [sta::worst_slack -min -scene $corner] \
            [sta::total_negative_slack -min -scene $corner]]
    }
}

# Supply pins of new cells join their nets. Kept spare and tie cells
# are released for the connection only.
proc connect_supplies {} {
    set kept {}
    foreach inst [$::block getInsts] {
        if {[$inst isDoNotTouch]} {
            lappend kept $inst
            $inst setDoNotTouch 0
        }
    }
    global_connect
    foreach inst $kept {
        $inst setDoNotTouch 1
    }
}

# ------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------

# Crowding on Metal2 slows the detailed router most, so the lower
# layers keep the most room in reserve.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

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

utl::teeStringBegin
global_route -congestion_iterations 50 -allow_congestion -verbose \
    -congestion_report_file [file join $::env(BUILD_DIR) reports congestion.rpt]
set route_log [utl::teeStringEnd]

set overflow {}
foreach line [split $route_log \n] {
    if {[regexp {^Total\s.*?(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $line -> horizontal vertical total]} {
        set overflow [list $horizontal $vertical $total]
    }
}
if {$overflow eq ""} {
    puts "Error: no congestion table in the global router's output"
    exit 1
}
note "overflow global route: horizontal [lindex $overflow 0] vertical [lindex $overflow 1] total [lindex $overflow 2]"
write_guides [file join $::env(BUILD_DIR) route.guide]

estimate_parasitics -global_routing
timing_report global
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {fanout cap slew} \
    -digits 3 > [file join $::env(BUILD_DIR) reports route_paths_global.txt]

if {[lindex $overflow 2] > 0} {
    write_db $::env(BUILD_DIR)/global_route_congested.odb
    puts "Error: global routing left [lindex $overflow 2] overflow, detailed routing not started"
    exit 1
}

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

# ------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------

# Plain fill cells only, placed ahead of detailed routing so that the
# router sees them. Decap cells break rule M1.b of the kit's deck.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
check_placement -verbose
connect_supplies

# ------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------

set drc_report [file join $::env(BUILD_DIR) reports route_drc.rpt]
set route_args [list \
    -output_drc $drc_report \
    -bottom_routing_layer Metal1 \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter 64 \
    -verbose 1]

detailed_route {*}$route_args

# Leftover antenna faults get diodes in the room that fill gives up,
# and the touched nets are routed again.
for {set round 1} {$round <= 3} {incr round} {
    set antenna_nets [check_antennas]
    note "antenna round $round: $antenna_nets nets over the ratio"
    if {$antenna_nets == 0} break
    remove_fillers
    repair_antennas $diode -iterations 1
    filler_placement $fill_cells
    check_placement -verbose
    connect_supplies
    detailed_route {*}$route_args
}

set violations [drt::detailed_route_num_drvs]
note "router violations: $violations"
note "antenna nets left: [check_antennas -report_file [file join $::env(BUILD_DIR) reports antennas.txt]]"
note "antenna diodes: [llength [get_cells -quiet -filter "ref_name == $diode" *]]"

# ------------------------------------------------------------------
# Routed database
# ------------------------------------------------------------------

connect_supplies

close $report
write_db  $::env(BUILD_DIR)/routed.odb
write_def $::env(BUILD_DIR)/routed.def
