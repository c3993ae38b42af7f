# ------------------------------------------------------------------
# place.tcl     global placement, port buffers, repair, legalization
# ------------------------------------------------------------------

set input_db $::env(BUILD_DIR)/pdn.odb
source $::env(PROJECT_DIR)/flow/load.tcl

set block [ord::get_db_block]

# ------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------

# The global router's estimate steers the placer, with 30% of each
# layer held back for the detailed router.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.3
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Timing-driven mode stays off, as in the scan flow known to work on
# this kit.
global_placement -density 0.60 -routability_driven -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
write_db $::env(BUILD_DIR)/global_place.odb

# ------------------------------------------------------------------
# Port buffers and electrical repair
# ------------------------------------------------------------------

# Capture registers and spare islands were fixed for global placement.
# Repair may resize them, so they are legalized with the rest.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
    }
}

buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# buffer_ports passes over inputs held by case analysis, which still
# switch in the other mode.
foreach name {scan_en test_mode} {
    set net [[$block findBTerm $name] getNet]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] \
        -buffer_name ${name}_input -net_name ${name}_buffered
}

# Gain-based buffering sizes the fanout trees to their loads, where
# the plain pass builds them from the smallest buffer. A plain pass
# then clears the slew left over.
repair_design -buffer_gain 4.0
repair_design

set slew_left   [sta::max_slew_violation_count]
set cap_left    [sta::max_capacitance_violation_count]
set fanout_left [sta::max_fanout_violation_count]
puts "repair: $slew_left slew, $cap_left capacitance, $fanout_left fanout violations left"

# ------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns -max

# ------------------------------------------------------------------
# Supplies of the new cells
# ------------------------------------------------------------------

set kept {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        lappend kept $inst
        $inst setDoNotTouch 0
    }
}
global_connect
foreach inst $kept {
    $inst setDoNotTouch 1
}

set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            puts "Error: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
            incr floating
        }
    }
}
if {$floating} {
    exit 1
}
foreach net_name {VDD VSS} {
    check_power_grid -net $net_name -error_file $::env(BUILD_DIR)/reports/power_grid_placed_$net_name.rpt
}

write_db $::env(BUILD_DIR)/placed.odb
