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

# Boxes (database units) of the shorts between a supply net and a
# signal net in a violation report
proc supply_shorts {file} {
    set boxes {}
    if {![file exists $file]} {
        return $boxes
    }
    set handle [open $file]
    set type {}
    set supply 0
    foreach line [split [read $handle] \n] {
        set line [string trim $line]
        if {[regexp {^violation type: (\S+)} $line -> type]} {
            set supply 0
        } elseif {[regexp {^srcs:(.*)$} $line -> sources]} {
            set supply [regexp {net:(VDD|VSS)(\s|$)} $sources]
        } elseif {[regexp {^bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
            if {$type eq "Short" && $supply} {
                set dbu [$::block getDbUnitsPerMicron]
                lappend boxes [list [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
                    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
            }
        }
    }
    close $handle
    return $boxes
}

# ------------------------------------------------------------------
# Supply stacks at a macro's pin edge
# ------------------------------------------------------------------

# A stack within 1 um of the edge that holds a macro's pins stands over
# the pins' nets: every violation that the first pass of run 013 left
# lay between such a stack and a wide_table_low pin net. flow/pdn.tcl
# leaves those stacks out, and the routed layout is checked for them.
source $::env(PROJECT_DIR)/flow/stacks.tcl
lassign [remove_supply_stacks [macro_pin_edges] [expr {round(1.0 * [$block getDbUnitsPerMicron])}]] stacks removed
note "pin edges: $stacks supply stacks within 1 um of a macro pin edge"
if {$stacks > 0} {
    puts "Error: the grid left $stacks supply stacks at macro pin edges"
    exit 1
}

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
set short_boxes [supply_shorts $drc_report]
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

    # A supply stack that shorts a signal net stands over a pin that
    # the router cannot reach otherwise: in run 014 the stack of a rail
    # 1.2 um from x_memory_bank1's pin edge stood over A_BIST_EN, just
    # beyond the reach of the grid's own rule. It is taken out.
    lassign [remove_supply_stacks $short_boxes [expr {round(1.0 * [$block getDbUnitsPerMicron])}]] stacks removed
    note "round $round: $stacks supply stacks in shorts with signal nets taken out ($removed shapes)"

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
    set short_boxes [supply_shorts $drc_report]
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
