# ------------------------------------------------------------------
# route.tcl     antennas, fill and detailed routing
# ------------------------------------------------------------------

set ::clock_tree_built 1
set input_db $::env(BUILD_DIR)/global_route.odb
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

# The router reads the guides of the global route stage.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
read_guides [file join $::env(BUILD_DIR) route.guide]

set diode sg13g2_antennanp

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
    -droute_end_iter 64 \
    -verbose 1]

detailed_route {*}$route_args
write_db $::env(BUILD_DIR)/routed_first_pass.odb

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
