# ------------------------------------------------------------------
# route.tcl     fill and the first detailed-routing pass
# ------------------------------------------------------------------

set ::clock_tree_built 1
set input_db $::env(BUILD_DIR)/global_route.odb
source $::env(PROJECT_DIR)/flow/load.tcl

set block [ord::get_db_block]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

set report_name [file join $::env(BUILD_DIR) reports route.txt]
set report [open $report_name w]

# The router reads the guides of the global route stage.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
read_guides [file join $::env(BUILD_DIR) route.guide]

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

set violations [drt::detailed_route_num_drvs]
note "router violations first pass: $violations"
note "antenna nets first pass: [check_antennas]"

# ------------------------------------------------------------------
# First-pass database
# ------------------------------------------------------------------

# Antennas and the router's last violations are mended from this
# database by route_repair.tcl, so that a repair can be run again
# without the first pass.
connect_supplies
close $report
write_db $::env(BUILD_DIR)/routed_first_pass.odb
