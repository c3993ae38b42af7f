# ------------------------------------------------------------------
# timing_eco.tcl     setup and hold repair on the routed database
# ------------------------------------------------------------------

# Starts from the routed database. A first session extracts the layout
# at each corner and writes the parasitics; it writes no database,
# since extraction drops the router's patches. In run 013 the stage
# extracted in the session that then routed, and its detailed routing
# did not converge (1,030,116 violations after the first pass). The
# second session reads the parasitics, mends slew, capacitance, setup
# and hold where they are missed, moves only new and resized cells and
# routes again only the nets whose connections or cells changed.

# The stage runs in passes (ECO_PASS, 1 by default), each on the
# database ECO_INPUT (routed.odb for the first pass, then the database
# of the last pass that changed it). The nets that a pass creates are
# timed from an estimate in its repair session; in run 016 one pass
# read +0.014 ns there and -0.230 ns on the final extraction, one
# endpoint each at setup and hold, so the next pass repairs on their
# extraction.
#
# A pass's repair sessions load the corners ECO_CORNERS (slow fast by
# default) and the mode ECO_MODE (func by default). The port budgets
# count from the register nearest the mean clock arrival, and with
# both corners loaded that is a register near the mean of both; sign-
# off loads one corner at a time and, at the fast corner, takes the
# register nearest the fast mean. In run 036 the input port dfe_data[30]
# read +0.08 ns of hold in the two-corner session and -0.033 ns with the
# fast corner alone on the same database, and sign-off failed it
# (-0.026 ns). So once the two-corner session finds nothing missed,
# sessions with one corner each, as sign-off loads them, check the same
# database on the same extraction (backend.mk), and the first that
# finds a miss repairs it. A session that changes the database writes
# routed_eco_N.odb; one that finds nothing missed writes only the
# marker timing_eco/pass_N/clean_<corners>_<mode>.
set pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : 1}]
set ::clock_tree_built 1
set input_db [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "$::env(BUILD_DIR)/routed.odb"}]
set output_name routed_eco_$pass
if {[info exists ::env(ECO_CORNERS)]} {
    set corners $::env(ECO_CORNERS)
}
if {[info exists ::env(ECO_MODE)]} {
    set mode $::env(ECO_MODE)
}
source $::env(PROJECT_DIR)/flow/load.tcl
set session "[join $corners _]_$mode"

set block [ord::get_db_block]
set spef_dir [file join $::env(BUILD_DIR) timing_eco pass_$pass]

# ------------------------------------------------------------------
# Extraction session
# ------------------------------------------------------------------

if {[info exists ::env(ECO_EXTRACT)]} {
    if {$corners ne {slow fast}} {
        puts "Error: the extraction session loads both corners (ECO_CORNERS is '$corners')"
        exit 1
    }
    file mkdir $spef_dir
    define_process_corner -ext_model_index 0 X
    foreach corner {slow fast} {
        extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
        extracted_corner $corner
        write_spef [file join $spef_dir $corner.spef]
    }
    exit 0
}

# ------------------------------------------------------------------
# Repair session
# ------------------------------------------------------------------

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_buf_1}

set report_name [file join $::env(BUILD_DIR) reports timing_eco_${pass}_$session.txt]
set report [open $report_name w]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set diode sg13g2_antennanp

foreach corner $corners {
    read_spef -corner $corner [file join $spef_dir $corner.spef]
}
set_propagated_clock [all_clocks]
note "eco: session with corners $corners, mode $mode, on [file tail $input_db]"
timing_report extracted

# Nets over the fanout limit of 8 are counted from the database, as
# sign-off counts them: antenna diodes aside, and constant nets of tie
# cells aside. OpenSTA's own count crashed here once parasitics were
# read (signal 11 in CheckFanouts::check), and it counts the diodes.
proc fanout_misses {} {
    set misses 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
            incr loads
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                incr loads
            }
        }
        if {$loads > 8} {
            incr misses
        }
    }
    return $misses
}

proc electrical_report {stage} {
    set ::slew_misses [sta::max_slew_violation_count]
    set ::capacitance_misses [sta::max_capacitance_violation_count]
    set ::fanout_misses [fanout_misses]
    note [format "eco: %s slew %d capacitance %d fanout %d" $stage \
        $::slew_misses $::capacitance_misses $::fanout_misses]
}
electrical_report extracted

# Nets whose extraction leaves loads apart from their driver's wire are
# routed again. In run 020 the router left spare_island_40.tied_low
# with two spare inputs on a piece of wire of their own in the
# extraction (OpenSTA: a partially unannotated driver), which sign-off's
# parasitics check failed. A report that does not parse stops the stage.
proc open_nets {} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    set names {}
    set expected ""
    set section ""
    foreach line [split $text \n] {
        if {[regexp {^Found (\d+) partially unannotated drivers\.} $line -> count]} {
            set expected [expr {($expected eq "" ? 0 : $expected) + $count}]
            set section partial
            continue
        }
        if {[regexp {^Found (\d+) unannotated drivers\.} $line]} {
            set section none
            continue
        }
        if {$section eq "partial" && [regexp {^ (\S+)$} $line -> driver]} {
            set pin [get_pins -quiet $driver]
            if {[llength $pin] != 1} {
                set pin [get_pins -quiet [string map {[ \\[ ] \\]} $driver]]
            }
            if {[llength $pin] != 1} {
                puts "Error: the parasitic annotation report names driver $driver, not found"
                exit 1
            }
            set net [[sta::sta_to_db_pin $pin] getNet]
            if {$net eq "NULL"} {
                puts "Error: driver $driver of a partially annotated net is on no net"
                exit 1
            }
            lappend names [$net getName]
        }
    }
    if {$expected eq "" || $expected != [llength $names]} {
        puts "Error: cannot read the parasitic annotation report (expected '$expected' partially annotated drivers, read [llength $names])"
        exit 1
    }
    return [lsort -unique $names]
}
set open_names [open_nets]
note "eco: [llength $open_names] nets open in the extraction: [join $open_names {, }]"

# Hold under hold_guard counts as missed. In run 042 the fast session
# read +0.001 ns on pass 2's extraction and found nothing, and the final
# stage, with fill in, read -0.002 ns on the same scan path
# (spare_island_56.flop_1 to mac_lane_1.e5_result[17]/SCD).
set hold_guard 0.01
set setup_missed 0
set hold_missed 0
foreach corner $corners {
    set setup_missed [expr {$setup_missed || [sta::worst_slack -max -scene $corner] < 0}]
    set hold_missed  [expr {$hold_missed  || [sta::worst_slack -min -scene $corner] < $hold_guard}]
}
set limits_missed [expr {$slew_misses + $capacitance_misses + $fanout_misses > 0}]

if {!$setup_missed && !$hold_missed && !$limits_missed && [llength $open_names] == 0} {
    note "eco: nothing missed, database unchanged"
    close $report
    set marker [open [file join $spef_dir clean_$session] w]
    puts $marker "[file tail $input_db]: nothing missed with corners $corners in mode $mode"
    close $marker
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

# A net that the repair creates has no extracted parasitics, and was
# timed as an ideal wire in run 014: a sg13g2_buf_2 put on 493 fF left
# -0.651 ns after routing where the session read +0.033 ns. Every net
# is therefore estimated from placement first and the extraction read
# again over it, so that only new and changed nets keep the estimate.
# Estimating from the global routes stopped on RSZ-0074.
global_route -start_incremental
estimate_parasitics -placement
foreach corner $corners {
    read_spef -corner $corner [file join $spef_dir $corner.spef]
}
# repair_design runs only where the own counts find a miss. OpenSTA
# counts the antenna diodes as fanout, and in run 016's second pass,
# with no miss by the counts of sign-off, it put 7 buffers on 5 nets
# with diodes and took setup from -0.230 to -0.660 ns before
# repair_timing.
if {$limits_missed} {
    repair_design -slew_margin 10 -cap_margin 10
}
# Setup margin: the session read +0.014 ns after the first pass of run
# 016 and sign-off -0.230 ns on the routed result; after the second
# pass (run 018) +0.027 against -0.082 ns. The new and moved cells'
# wires, timed from placement here, cost 0.11 to 0.24 ns once routed,
# so repair aims 0.15 ns above zero.
set eco_setup_margin 0.15

# Each later pass mends what the pass before it cost in wires, by sizing
# and pin swaps alone, and adds no wire, so it aims 0.05 ns above zero.
# In run 029 it read -0.004 ns, one resize made +0.070 ns, and further
# moves toward 0.15 ns stopped on RSZ-0074 (the global route of a routed
# net, mac0_accumulator_select[29], reached 1 of its 4 pins).
if {$pass > 1} {
    set eco_setup_margin 0.05
}

# The first pass buffers weak drivers itself, and repair_timing only
# sizes and swaps pins, so it grows no chain of its own buffers, and
# chains are counted but not removed. Removing a buffer under the
# incremental global route merges two nets that have no global route in
# this session, and run 042's first pass stopped there twice on GRT-0703:
# with repair's buffering (2 inserted), and without it, on one rebuffer
# cell in a chain of three that a weak-driver buffer probably closed.
if {$setup_missed} {
    if {$pass == 1} {
        source $::env(PROJECT_DIR)/flow/weak_drivers.tcl
        buffer_weak_drivers eco
    }
    repair_timing -setup -setup_margin $eco_setup_margin -verbose -skip_buffering
    note [format "buffer chains eco        rebuffer cells in chains of 3 or more, kept: %d" \
        [llength [buffer_chain_members 3]]]
}
if {$hold_missed} {
    repair_hold 0.03
}
timing_report repaired
electrical_report repaired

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

# Nets whose connections changed, that reach a new, resized or moved
# cell, or that the extraction found open, are routed again.
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set touched [expr {![info exists before_net($name)] || $before_net($name) ne [connections $net] ||
                       $name in $open_names}]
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

# Should the router stop on the wires of a net that it cannot read
# (DRT-1010, a non-orthogonal wire, seen in run 013 at macro edges and
# ports in a session that had extracted), that net's wires are taken
# off and it is routed again from its guide. Any other stop of the
# router stops the stage.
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
set drc_report [file join $::env(BUILD_DIR) reports timing_eco_drc_$pass.rpt]
route_again -output_drc $drc_report -droute_end_iter 12 -verbose 1
set violations [drt::detailed_route_num_drvs]
note "eco: router violations: $violations"

# Rerouted long nets can break the antenna ratio again.
for {set round 1} {$round <= 3} {incr round} {
    set antenna_nets [check_antennas]
    note "eco: round $round antenna nets: $antenna_nets"
    if {$antenna_nets == 0} break
    repair_antennas $diode -iterations 1
    check_placement -verbose
    connect_supplies
    route_again -output_drc $drc_report -droute_end_iter 12 -verbose 1
    set violations [drt::detailed_route_num_drvs]
    note "eco: router violations: $violations"
}
set antenna_nets [check_antennas]
if {$violations > 0 || $antenna_nets > 0} {
    puts "Error: the ECO left $violations router violations and $antenna_nets antenna nets"
    exit 1
}

filler_placement $fill_cells
check_placement -verbose
connect_supplies

close $report
write_db  $::env(BUILD_DIR)/$output_name.odb
write_def $::env(BUILD_DIR)/$output_name.def
