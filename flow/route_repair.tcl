# ------------------------------------------------------------------
# route_repair.tcl     antenna repair and the router's last violations
# ------------------------------------------------------------------

# Starts from the first detailed-routing pass. Each round puts diodes
# on the nets over the antenna ratio, takes the wires off every signal
# net that the router's violation report names, and routes again. The
# rounds end when both are clean or after the last round. Each route
# runs the router's first passes over the whole block again, and in
# runs 012 and 013 its last 25 or so violations outlasted 50 passes
# of up to 14 minutes each, so a round stops after 12 passes.

set ::clock_tree_built 1
set input_db $::env(BUILD_DIR)/routed_first_pass.odb
source $::env(PROJECT_DIR)/flow/load.tcl

set block [ord::get_db_block]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

set report_name [file join $::env(BUILD_DIR) reports route_repair.txt]
set report [open $report_name w]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
read_guides [file join $::env(BUILD_DIR) route.guide]

set diode sg13g2_antennanp
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set rounds 2

# Signal nets named in a violation report of the router, which must
# count as many violations as the router gave. A report that is
# missing while violations are left, that holds a line of a kind not
# known here or that counts otherwise stops the stage, so that no
# violation is passed over unread.
proc violation_nets {file expected} {
    if {![file exists $file]} {
        if {$expected == 0} {
            return [list 0 {}]
        }
        puts "Error: no router violation report $file"
        exit 1
    }
    set handle [open $file]
    set lines [split [read $handle] \n]
    close $handle
    set names {}
    set count 0
    foreach line $lines {
        set line [string trim $line]
        if {$line eq ""} continue
        if {[regexp {^violation type:} $line]} {
            incr count
        } elseif {[regexp {^srcs:(.*)$} $line -> sources]} {
            # Net names keep the backslashes of their escaped brackets,
            # as the database spells them, so they are not read as a list.
            foreach source [regexp -all -inline {\S+} $sources] {
                if {[regexp {^net:(.+)$} $source -> name]} {
                    lappend names $name
                }
            }
        } elseif {[regexp {^(bbox|congestion information)} $line]} {
            continue
        } else {
            puts "Error: unread line in $file: $line"
            exit 1
        }
    }
    if {$count != $expected} {
        puts "Error: $file counts $count violations, the router $expected"
        exit 1
    }
    set nets {}
    foreach name [lsort -unique $names] {
        set net [$::block findNet $name]
        if {$net eq "NULL"} {
            set net [$::block findNet [string map {\\ ""} $name]]
        }
        if {$net eq "NULL"} {
            puts "Error: $file names net $name, which is not in the database"
            exit 1
        }
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        lappend nets $net
    }
    return [list $count $nets]
}

# ------------------------------------------------------------------
# Supply stacks at a macro's pin edge
# ------------------------------------------------------------------

# The grid joins each Metal1 rail to the TopMetal1 straps by a stack of
# vias 4 um wide, with a Metal2 to Metal5 patch at each level. Where a
# rail runs within 1 um of the edge that holds a macro's pins, its
# stacks stand over the pins below them: every violation that the
# first pass of run 013 left (25, all on Metal2) lay between such a
# stack and the nets of the pins of wide_table_low, whose edge is
# 0.49 um from the rail; the other macros' rails are 1.2 um and more
# away. Those stacks are taken out. The rows along a pin edge hold no
# logic (a 15 um keep-out), and the rail stays joined to the straps
# beyond the macro's end.
source $::env(PROJECT_DIR)/flow/stacks.tcl

proc pin_edge_stacks {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    # Each macro's pin edge, as a line along the macro's width
    set edges {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set rows {}
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
            set pin [$iterm getBBox]
            lappend rows [expr {([$pin yMin] + [$pin yMax]) / 2}]
        }
        set centre [expr {[tcl::mathfunc::min {*}$rows]}]
        set edge [expr {abs($centre - [$box yMin]) < abs($centre - [$box yMax]) ? [$box yMin] : [$box yMax]}]
        lappend edges [list [$box xMin] $edge [$box xMax] $edge]
    }
    lassign [remove_supply_stacks $edges [expr {round(1.0 * $dbu)}]] stacks removed
    note "pin edges: $stacks supply stacks within 1 um of a macro pin edge taken out ($removed shapes)"
}
pin_edge_stacks

# The first pass's count is read back from its report.
set first_pass {}
set handle [open [file join $::env(BUILD_DIR) reports route.txt]]
foreach line [split [read $handle] \n] {
    regexp {^router violations first pass: (\d+)$} $line -> first_pass
}
close $handle
if {$first_pass eq ""} {
    puts "Error: route.txt gives no violation count of the first pass"
    exit 1
}
set drc_report [file join $::env(BUILD_DIR) reports route_drc.rpt]
lassign [violation_nets $drc_report $first_pass] violations nets
note "first pass: $violations router violations on [llength $nets] signal nets"

for {set round 1} {$round <= $rounds} {incr round} {
    set antenna_nets [check_antennas]
    note "round $round: $violations router violations, $antenna_nets antenna nets"
    if {$antenna_nets == 0 && $violations == 0} break

    if {$antenna_nets > 0} {
        remove_fillers
        repair_antennas $diode -iterations 1
        filler_placement $fill_cells
        check_placement -verbose
        connect_supplies
    }

    # The nets in a violation are routed again from their guides.
    set ripped 0
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr ripped
        }
    }
    note "round $round: wires taken off $ripped nets"

    set drc_report [file join $::env(BUILD_DIR) reports route_repair_drc_$round.rpt]
    detailed_route -output_drc $drc_report -droute_end_iter 12 -verbose 1
    lassign [violation_nets $drc_report [drt::detailed_route_num_drvs]] violations nets
}

set antenna_nets [check_antennas -report_file [file join $::env(BUILD_DIR) reports antennas.txt]]
note "router violations: $violations"
note "antenna nets left: $antenna_nets"
note "antenna diodes: [llength [get_cells -quiet -filter "ref_name == $diode" *]]"

# ------------------------------------------------------------------
# Routed database
# ------------------------------------------------------------------

connect_supplies
close $report
write_db  $::env(BUILD_DIR)/routed.odb
write_def $::env(BUILD_DIR)/routed.def
