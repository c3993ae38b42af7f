# ------------------------------------------------------------------
# load.tcl     libraries, database and constraints of a stage
# ------------------------------------------------------------------

# Callers set input_db, and may set mode (func) and corners (slow
# fast), before sourcing.

source $::env(PROJECT_DIR)/flow/common.tcl

if {![info exists corners]} {
    set corners {slow fast}
}
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}

read_db $input_db

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

# A query that matches nothing stops the stage. OpenSTA only warns,
# so the object queries are made strict while the SDC is read.
proc strict_query {command args} {
    set found [::flow_query::$command {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
        error "constraint query '$command $args' matches nothing"
    }
    return $found
}

if {![info exists mode]} {
    set mode func
}
namespace eval ::flow_query {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach command $queries {
    rename ::$command ::flow_query::$command
    interp alias {} ::$command {} strict_query $command
}
set status [catch {read_sdc $::env(PROJECT_DIR)/constraints/$mode.sdc} message]
foreach command $queries {
    interp alias {} ::$command {}
    rename ::flow_query::$command ::$command
}
if {$status} {
    puts "Error: $mode.sdc: $message"
    exit 1
}

# The platform's layer values come from small designs that hardly use
# Metal5: they give it 0.086 fF/um, where the kit's extraction of run
# 014 gives 0.194, and so the global routes of long Metal5 nets read
# half their capacitance (run 014: -0.048 ns at global route against
# -1.055 ns extracted on the same layout). rc_layers.tcl, fitted to that
# extraction, replaces the routing layers, vias and wire values.
proc flow_rc {} {
    uplevel #0 [list source $::env(PLATFORM_DIR)/setRC.tcl]
    uplevel #0 [list source $::env(PROJECT_DIR)/flow/rc_layers.tcl]
}
flow_rc

# ------------------------------------------------------------------
# Wire parasitics of each corner
# ------------------------------------------------------------------

# Sign-off times the slow corner with maximum and the fast corner with
# minimum RC, which for the kit's nominal extraction rules are their
# capacitance times 1.12 and 0.88 (sign-off's own note in run 014). The
# estimates before routing and the extractions after it are scaled
# alike, so that every repair sees the corner that sign-off will time.
set rc_factors {slow 1.12 fast 0.88}

rename set_layer_rc nominal_set_layer_rc
rename set_wire_rc  nominal_set_wire_rc
proc scaled_rc {command factor corner args} {
    set index [lsearch -exact $args -capacitance]
    if {$index >= 0} {
        lset args [expr {$index + 1}] [expr {[lindex $args [expr {$index + 1}]] * $factor}]
    }
    $command {*}$args -corner $corner
}
foreach corner $corners {
    set factor [dict get $rc_factors $corner]
    interp alias {} set_layer_rc {} scaled_rc nominal_set_layer_rc $factor $corner
    interp alias {} set_wire_rc  {} scaled_rc nominal_set_wire_rc  $factor $corner
    flow_rc
    interp alias {} set_layer_rc {}
    interp alias {} set_wire_rc  {}
}
rename nominal_set_layer_rc set_layer_rc
rename nominal_set_wire_rc  set_wire_rc

# Scales the parasitics of the last extraction to one corner
proc extracted_corner {corner} {
    set factor [dict get $::rc_factors $corner]
    adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
}

# ------------------------------------------------------------------
# Unconstrained endpoints
# ------------------------------------------------------------------

# check_setup only prints, so its report is read back. Scan inputs
# left open until the chains are stitched are listed as endpoints
# too; a pin on no net ends no path, so those are passed over.
set setup_report [file join $::env(BUILD_DIR) reports check_setup_$mode.txt]
file mkdir [file dirname $setup_report]
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock \
    -multiple_clock -loops -generated_clocks > $setup_report
set handle [open $setup_report]
set setup_lines [split [string trim [read $handle]] \n]
close $handle

set setup_block [ord::get_db_block]
set setup_faults {}
set open_pins 0
foreach line $setup_lines {
    if {[regexp {^Warning: There are \d+ unconstrained endpoints} $line]} continue
    if {[regexp {^\s+(\S+)/([^/\s]+)$} $line -> instance pin]} {
        set inst [$setup_block findInst [string map {[ \\[ ] \\]} $instance]]
        if {$inst ne "NULL"} {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
                incr open_pins
                continue
            }
        }
    }
    lappend setup_faults $line
}
puts "check_setup $mode: [llength $setup_faults] faults, $open_pins open scan inputs passed over"
if {[llength $setup_faults]} {
    puts [join [lrange $setup_faults 0 50] \n]
    puts "Error: check_setup in $mode mode is not clean ($setup_report)"
    exit 1
}
