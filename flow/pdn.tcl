# ------------------------------------------------------------------
# pdn.tcl     supply nets, rails, straps and macro grid
# ------------------------------------------------------------------

set input_db $::env(BUILD_DIR)/floorplan.odb
source $::env(PROJECT_DIR)/flow/load.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Supply connections
# ------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$}        -power
add_global_connection -net VSS -pin_pattern {^VSS$}        -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}       -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$}       -ground
# Kept spare and tie cells are released for the connection only.
connect_supplies

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------
# Standard-cell grid
# ------------------------------------------------------------------

# Metal1 rails tie straight to the TopMetal1 straps, which are the
# block's supply pins. The chip feeds them from TopMetal2.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0  -spacing 4.0 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ------------------------------------------------------------------
# Macro grid
# ------------------------------------------------------------------

# Horizontal Metal5 straps cross the macros' upright Metal4 supply
# pins. A 30 um pitch still lands a strap pair on the short VDD! pins,
# which are 38.8 um long, as well as on VDDARRAY! and VSS!. Metal5 is
# the only layer over a macro for the wires that leave the channels,
# and the 15 um pitch held back 27% of it.
set sram_masters {}
foreach cell [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] {
    lappend sram_masters [get_property $cell ref_name]
}
define_pdn_grid -name sram -macro -cells [lsort -unique $sram_masters] -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 30.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

# Every supply pin of every instance is on its net.
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            puts "Error: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
            incr floating
        }
    }
}
if {$floating} {
    exit 1
}

# No supply wire leaves the L.
set notch_x [expr {[[$block getDieArea] xMax] / 2}]
set notch_y [expr {[[$block getDieArea] yMax] / 2}]
set outside 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
                incr outside
            }
        }
    }
}
if {$outside} {
    puts "Error: $outside supply shapes lie in the notch"
    exit 1
}

foreach net_name {VDD VSS} {
    check_power_grid -floorplanning -net $net_name -error_file $::env(BUILD_DIR)/reports/power_grid_$net_name.rpt
}

write_db $::env(BUILD_DIR)/pdn.odb
