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
# Stacks over signal pins
# ------------------------------------------------------------------

# A stack joins a rail to the straps with a 4 um wide patch on every
# layer from Metal2 to Metal5. Where a rail runs within 1 um of a
# macro's pin edge or of a port pin, the patches stand over that pin's
# nets (run 013: 25 router violations at the pin edge of
# wide_table_low and 4 port pins shorted to VSS). Those stacks are
# left out, and each rail stays joined at its other stacks.
source $::env(PROJECT_DIR)/flow/stacks.tcl
set reach [expr {round(1.0 * $dbu)}]
lassign [remove_supply_stacks [macro_pin_edges] $reach] stacks shapes
puts "pdn: $stacks stacks within 1 um of a macro pin edge left out ($shapes shapes)"
lassign [remove_supply_stacks [port_pin_boxes] $reach] stacks shapes
puts "pdn: $stacks stacks within 1 um of a port pin left out ($shapes shapes)"

# ------------------------------------------------------------------
# Rail ends at the macros
# ------------------------------------------------------------------

# The rows run to the macros' side edges, so the Metal1 rails end at the
# edge, 0.06 um from the macro's own Metal1 against a spacing of
# 0.18 um (M1.b, 326 errors in run 013). The rows there hold no cell
# (a 40 um keep-out), so each rail end within reach of a macro is cut
# back to leave 0.3 um. A stack on the cut part goes with it.
set rail_gap [expr {round(0.3 * $dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set cut_ends {}
set rail_cuts 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        set rails {}
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne "Metal1"} continue
            lappend rails $shape
        }
        foreach shape $rails {
            set x1 [$shape xMin]
            set x2 [$shape xMax]
            set y1 [$shape yMin]
            set y2 [$shape yMax]
            foreach box $macro_boxes {
                lassign $box mx1 my1 mx2 my2
                if {$y2 <= $my1 || $y1 >= $my2} continue
                if {$x2 > $mx1 - $rail_gap && $x2 <= $mx1 + $rail_gap && $x1 < $mx1 - $rail_gap} {
                    lappend cut_ends [list [expr {$mx1 - $rail_gap}] $y1 $x2 $y2]
                    set x2 [expr {$mx1 - $rail_gap}]
                }
                if {$x1 < $mx2 + $rail_gap && $x1 >= $mx2 - $rail_gap && $x2 > $mx2 + $rail_gap} {
                    lappend cut_ends [list $x1 $y1 [expr {$mx2 + $rail_gap}] $y2]
                    set x1 [expr {$mx2 + $rail_gap}]
                }
            }
            if {$x1 == [$shape xMin] && $x2 == [$shape xMax]} continue
            set layer [$shape getTechLayer]
            set type [$shape getWireShapeType]
            odb::dbSBox_destroy $shape
            odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 $type
            incr rail_cuts
        }
    }
}
lassign [remove_supply_stacks $cut_ends [expr {round(0.5 * $dbu)}]] stacks shapes
puts "pdn: $rail_cuts rails cut back from macro side edges, $stacks stacks on the cut ends ($shapes shapes)"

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
