# ------------------------------------------------------------------
# timing_eco.tcl     setup and hold repair on the routed database
# ------------------------------------------------------------------

# Starts from the routed database. The layout is extracted with the
# kit's rules, and where setup or hold is missed at either corner the
# resizer mends it with those parasitics. Only new and resized cells
# move, and only the nets whose connections or cells changed are
# routed again; the rest of the wiring stays as it is. Where nothing
# is missed the database is written unchanged. It writes
# routed_eco.odb and is not part of the chain to the GDS: in run 013
# its repair met timing in the session (+0.050 ns at the slow corner),
# but its detailed routing of the 2,900 touched and edge nets did not
# converge (over 1,000,000 violations after the first pass) and was
# stopped. The likely cause, not yet tested: the stage extracts the
# layout in the session that then routes it, and extraction rewrites
# the router's wires (final.tcl writes its database before extracting
# for that reason). The respin script, which does not extract, routed
# the same database in a fresh session with no DRT-1010 and a few dozen
# violations. The next start should extract in a session of its own
# and read the SPEF files here.

set ::clock_tree_built 1
set input_db $::env(BUILD_DIR)/routed.odb
source $::env(PROJECT_DIR)/flow/load.tcl

set block [ord::get_db_block]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

set report_name [file join $::env(BUILD_DIR) reports timing_eco.txt]
set report [open $report_name w]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
# Sign-off times the slow corner with maximum RC and the fast one with
# minimum RC, which for the kit's nominal extraction rules are its
# capacitances times 1.12 and 0.88, and with 5% on-chip variation. The
# stage times the same way, so that it repairs what sign-off would
# find: in run 013 the nominal extraction gave -0.391 ns at the slow
# corner where sign-off found -1.024 ns.
set_timing_derate -early 0.95
set_timing_derate -late 1.05

define_process_corner -ext_model_index 0 X
proc extract {} {
    foreach {corner factor} {slow 1.12 fast 0.88} {
        extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
        adjust_rc -cc_factor $factor -gndc_factor $factor
        set spef [file join $::env(BUILD_DIR) timing_eco_$corner.spef]
        write_spef $spef
        read_spef -corner $corner $spef
    }
}

extract
set_propagated_clock [all_clocks]
timing_report extracted

set setup_missed [expr {[sta::worst_slack -max -scene slow] < 0 || [sta::worst_slack -max -scene fast] < 0}]
set hold_missed  [expr {[sta::worst_slack -min -scene slow] < 0 || [sta::worst_slack -min -scene fast] < 0}]

if {!$setup_missed && !$hold_missed} {
    note "eco: nothing missed, database unchanged"
    close $report
    write_db  $::env(BUILD_DIR)/routed_eco.odb
    write_def $::env(BUILD_DIR)/routed_eco.def
    exit 0
}

# ------------------------------------------------------------------
# What the layout holds before the repair
# ------------------------------------------------------------------

proc connections {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

remove_fillers
array set before_master {}
array set before_place {}
array set before_status {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set before_master($name) [[$inst getMaster] getName]
    set before_place($name) [$inst getLocation]
    set before_status($name) [$inst getPlacementStatus]
}
array set before_net {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set before_net([$net getName]) [connections $net]
}

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

global_route -start_incremental
repair_design
if {$setup_missed} {
    repair_timing -setup -setup_margin 0.05 -verbose
}
if {$hold_missed} {
    repair_hold 0.03
}

# Cells that were there and kept their master are locked while the
# new and resized ones are legalized.
set locked 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before_master($name)] && $before_master($name) eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        incr locked
    }
}
detailed_placement
check_placement -verbose
set added 0
set changed_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before_status($name)]} {
        $inst setPlacementStatus $before_status($name)
        if {$before_master($name) ne [[$inst getMaster] getName] || $before_place($name) ne [$inst getLocation]} {
            lappend changed_cells $name
        }
    } else {
        incr added
    }
}
note "eco: $added cells added, [llength $changed_cells] resized or moved, $locked locked"

# Nets whose connections changed, or that reach a new, resized or
# moved cell, are routed again.
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set touched [expr {![info exists before_net($name)] || $before_net($name) ne [connections $net]}]
    if {!$touched} {
        foreach iterm [$net getITerms] {
            set inst_name [[$iterm getInst] getName]
            if {![info exists before_master($inst_name)] || $inst_name in $changed_cells} {
                set touched 1
                break
            }
        }
    }
    if {$touched && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted $touched
}
note "eco: $rerouted nets routed again"
# The guides of the untouched nets are those that the global route
# stage kept in the database. The guide file is not read here: read
# before the repair, it made the resizer estimate from it, which
# stopped it (RSZ-0074), and read after, it stopped the incremental
# global route (GRT-0183), both in run 013.
global_route -end_incremental

# In run 013 the router stopped on reading the wires of untouched nets,
# 43 at a first start and 36 more at a second, each with a pin at a
# macro edge or a port (DRT-1010, a non-orthogonal wire, which it
# reports for some 40 nets at a time). The wires of every signal net
# with a macro or port pin are therefore taken off ahead of routing,
# and the nets are routed again from their guides. Should the router
# still stop on such a wire, that net's wires are taken off too; any
# other stop of the router stops the stage.
set edge_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    set edge [expr {[llength [$net getBTerms]] > 0}]
    if {!$edge} {
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                set edge 1
                break
            }
        }
    }
    if {$edge} {
        odb::dbWire_destroy [$net getWire]
        incr edge_nets
    }
}
note "eco: wires taken off $edge_nets nets with a macro or port pin"
proc route_again {args} {
    for {set attempt 1} {$attempt <= 4} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route {*}$args} message]
        set text [utl::teeStringEnd]
        if {!$failed} {
            return
        }
        set names {}
        foreach line [split $text \n] {
            if {[regexp {DRT-1010\].* on net (\S+)\s*$} $line -> name]} {
                lappend names $name
            }
        }
        if {[llength $names] == 0} {
            puts "Error: detailed_route: $message"
            exit 1
        }
        set taken 0
        foreach name [lsort -unique $names] {
            set net [$::block findNet $name]
            if {$net eq "NULL"} {
                set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
            }
            if {$net eq "NULL"} {
                puts "Error: the router names net $name, which is not in the database"
                exit 1
            }
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr taken
            }
        }
        note "eco: the router could not read the wires of [llength [lsort -unique $names]] nets (DRT-1010); wires taken off $taken, routed again"
    }
    puts "Error: detailed_route stopped four times"
    exit 1
}

connect_supplies
set drc_report [file join $::env(BUILD_DIR) reports timing_eco_drc.rpt]
route_again -output_drc $drc_report -droute_end_iter 12 -verbose 1
note "eco: router violations: [drt::detailed_route_num_drvs]"
note "eco: antenna nets: [check_antennas]"

filler_placement $fill_cells
check_placement -verbose
connect_supplies

extract
timing_report eco

close $report
write_db  $::env(BUILD_DIR)/routed_eco.odb
write_def $::env(BUILD_DIR)/routed_eco.def
