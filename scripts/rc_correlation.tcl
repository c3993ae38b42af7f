# ------------------------------------------------------------------
# rc_correlation.tcl     wire estimates against extraction, one view
# ------------------------------------------------------------------

# A study of where the flow's wire estimates part from the extracted
# layout, at the slow corner in func. One session a view:
#   STUDY_VIEW=extracted  STUDY_DB=routed database   (kit rules, C x 1.12)
#   STUDY_VIEW=global     STUDY_DB=global-route database, routed again
#                         with the settings of flow/global_route.tcl
#   STUDY_VIEW=placement  STUDY_DB=any database, placement estimate
# Each writes to STUDY_OUT:
#   <view>_nets.txt    net name, fanout, wire capacitance (pF), for
#                      every net with a driver and at least one load
#   <view>_paths.txt   the 20 worst setup paths with caps and slews
#   <view>_ends.txt    slack of the 2,000 worst setup endpoints
#   <view>_summary.txt worst and total setup slack
#   extracted_wire_length.txt, extracted_slow.spef: lengths by layer
#                      and parasitics, for the fit in rc_correlation.py
# With STUDY_ENDPOINTS (a file of pin names), the worst path to each
# is written too (<view>_endpoints.txt), so that the same paths can be
# read in every view. Run by scripts/rc_correlation.py.

set ::clock_tree_built 1
set corners {slow}
set input_db $::env(STUDY_DB)
set view     $::env(STUDY_VIEW)
set out      $::env(STUDY_OUT)
file mkdir $out
source $::env(PROJECT_DIR)/flow/load.tcl
set_propagated_clock [all_clocks]

switch -- $view {
    extracted {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
        extracted_corner slow
        write_spef $out/extracted_slow.spef
        read_spef  $out/extracted_slow.spef
        report_wire_length -net [get_nets *] -detailed_route -verbose \
            -file $out/extracted_wire_length.txt
    }
    global {
        set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
        set_global_routing_layer_adjustment Metal2 0.50
        set_global_routing_layer_adjustment Metal3 0.35
        set_global_routing_layer_adjustment Metal4 0.10
        set_global_routing_layer_adjustment Metal5 0.10
        foreach net [[ord::get_db_block] getNets] {
            if {[$net getNonDefaultRule] ne "NULL"} {
                $net setNonDefaultRule NULL
            }
        }
        global_route -congestion_iterations 50 -allow_congestion
        estimate_parasitics -global_routing
    }
    placement {
        estimate_parasitics -placement
    }
    default {
        puts "Error: unknown STUDY_VIEW '$view'"
        exit 1
    }
}

set handle [open $out/${view}_summary.txt w]
puts $handle [format "view %s setup wns %.3f tns %.3f" $view \
    [sta::worst_slack -max -scene slow] [sta::total_negative_slack -max -scene slow]]
close $handle

report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew net} \
    -digits 3 > $out/${view}_paths.txt
report_checks -path_delay max -group_path_count 2000 -format end \
    -digits 3 > $out/${view}_ends.txt

if {[info exists ::env(STUDY_ENDPOINTS)]} {
    set handle [open $::env(STUDY_ENDPOINTS)]
    set endpoints [split [string trim [read $handle]] \n]
    close $handle
    set report $out/${view}_endpoints.txt
    file delete $report
    foreach pin $endpoints {
        set found [get_pins -quiet $pin]
        if {[llength $found] != 1} {
            puts "Error: endpoint $pin not found"
            exit 1
        }
        report_checks -path_delay max -to $found -fields {fanout cap slew net} \
            -digits 3 >> $report
    }
}

# report_net prints the wire capacitance of a net as a range over the
# loaded corners; with one corner the two ends agree.
set step 1
if {[info exists ::env(STUDY_NET_STEP)]} {
    set step $::env(STUDY_NET_STEP)
}
set handle [open $out/${view}_nets.txt w]
set nets 0
set index 0
foreach net [get_nets *] {
    set name [get_full_name $net]
    if {$name in {VDD VSS}} continue
    set terms [expr {[llength [get_pins -quiet -of_objects $net]] \
        + [llength [get_ports -quiet -of_objects $net]]}]
    if {$terms < 2} continue
    if {[incr index] % $step != 0} continue
    utl::redirectStringBegin
    set status [catch {report_net -digits 5 $name} message]
    set text [utl::redirectStringEnd]
    if {$status} {
        puts "Error: report_net $name: $message"
        exit 1
    }
    if {![regexp {Wire capacitance:\s*([-0-9.e]+)} $text -> wire]} {
        puts "Error: no wire capacitance for $name"
        puts $text
        exit 1
    }
    puts $handle "$name [expr {$terms - 1}] $wire"
    incr nets
}
close $handle
puts "study $view nets $nets"
