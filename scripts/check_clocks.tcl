# ------------------------------------------------------------------
# check_clocks.tcl     clock insertion and spread at the registers
# ------------------------------------------------------------------

# Reads CHECK_DB (default the final database) at the corner
# CHECK_CORNER (slow or fast), with the parasitics of CHECK_SPEF_SLOW
# or CHECK_SPEF_FAST, or else the SPEF beside the database. Every
# check prints one line; any failure, or anything that cannot be
# read, exits non-zero.

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow"}]
set corner    [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "slow"}]
set input_db  [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/final/downham_dsp.odb"}]
set failures 0

proc result {name passed detail} {
    global failures
    if {$passed} {
        puts [format "PASS  %-22s %s" $name $detail]
    } else {
        puts [format "FAIL  %-22s %s" $name $detail]
        incr failures
    }
}

proc stop {message} {
    puts "FAIL  $message"
    puts "check_clocks: cannot continue"
    exit 1
}

# Targets at the registers, the same at both corners
set limits {
    core_clk {spread 0.50 insertion 3.5}
    host_clk {spread 0.50 insertion 3.5}
}

# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

if {$corner ni {slow fast}} {
    stop "input                  unknown corner $corner"
}
if {![file readable $input_db]} {
    stop "input                  cannot read $input_db"
}

set spef_variable CHECK_SPEF_[string toupper $corner]
if {[info exists ::env($spef_variable)]} {
    set spef $::env($spef_variable)
    if {![file readable $spef]} {
        stop "input                  cannot read $spef"
    }
} else {
    set spef [file rootname $input_db]_$corner.spef
}

set mode    func
set corners [list $corner]
set ::clock_tree_built 1
if {[catch {source $::env(PROJECT_DIR)/flow/load.tcl} message]} {
    stop "input                  $input_db: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    stop "input                  $input_db holds no design"
}

if {[file readable $spef]} {
    if {[catch {read_spef $spef} message]} {
        stop "input                  $spef: $message"
    }
    set parasitics "extracted, [file tail $spef]"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate, no SPEF"
}
puts "check_clocks: $input_db, $corner corner, $parasitics, late arrivals with the 5% derate"

sta::find_timing_cmd 1

# ------------------------------------------------------------------
# Tree levels
# ------------------------------------------------------------------

# Buffers and inverters between a clock pin and its port, counted
# through the clock gates. Zero levels means that no tree was built
# above the pin, and -1 that the path to the port is not clock logic.
# Nets are cached, as the leaves share their upper levels.
set net_levels [dict create]

proc clock_levels {net} {
    global net_levels
    set passed {}
    while {![dict exists $net_levels $net]} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            dict set net_levels $net [expr {[llength [$net getBTerms]] ? 0 : -1}]
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set cell [lindex [get_lib_cells -quiet */$master] 0]
        set repeater [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
        set input ""
        foreach iterm [$inst getITerms] {
            if {$cell eq "" || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set port [lindex [get_lib_pins -quiet */$master/[[$iterm getMTerm] getName]] 0]
            if {$repeater || ($port ne "" && [get_property $port is_clock])} {
                set input [$iterm getNet]
            }
        }
        if {$input eq ""} {
            dict set net_levels $net -1
            break
        }
        lappend passed $net $repeater
        set net $input
    }

    set levels [dict get $net_levels $net]
    for {set index [expr {[llength $passed] - 2}]} {$index >= 0} {incr index -2} {
        lassign [lrange $passed $index [expr {$index + 1}]] upper repeater
        if {$levels >= 0} {
            incr levels $repeater
        }
        dict set net_levels $upper $levels
    }
    return $levels
}

# ------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------

# Rising arrival at a clock pin less the time of the source edge that
# launched it, so that an inverting leaf counts from the falling edge.
proc insertion {pin} {
    set vertex [lindex [$pin vertices] 0]
    if {$vertex eq ""} {
        return {}
    }
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL" || $path eq ""} {
        return {}
    }
    if {![regexp {\s(\S+) ([\^v]) \(clock (prop|ideal)\)} [$path tag] -> clock edge kind]} {
        return {}
    }
    set arrival [$path arrival]
    if {$edge eq "v"} {
        set arrival [expr {$arrival - [lindex [[get_clocks $clock] waveform] 1]}]
    }
    set arrival [sta::time_sta_ui $arrival]
    return [list $clock $kind $arrival]
}

proc span {values} {
    if {[llength $values] == 0} {
        return {0 0 0}
    }
    set sorted [lsort -real $values]
    set low [lindex $sorted 0]
    set high [lindex $sorted end]
    return [list $low $high [expr {$high - $low}]]
}

# ------------------------------------------------------------------
# Registers of each clock
# ------------------------------------------------------------------

dict for {clock targets} $limits {
    if {[llength [get_clocks -quiet $clock]] == 0} {
        result "${clock}_clock" 0 "no clock $clock in the constraints"
        continue
    }

    # Clock gates hold latches and are left out by -edge_triggered
    set registers {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
            lappend registers $pin
        }
    }

    set arrivals {}
    set early ""
    set late ""
    set untimed 0
    set ideal 0
    set untreed 0
    set level_counts {}
    foreach pin $registers {
        set measured [insertion $pin]
        if {[llength $measured] == 0 || [lindex $measured 0] ne $clock} {
            incr untimed
            continue
        }
        lassign $measured - kind arrival
        if {$kind ne "prop"} {
            incr ideal
        }
        lappend arrivals $arrival
        if {$early eq "" || $arrival < [lindex $early 1]} {
            set early [list [get_full_name $pin] $arrival]
        }
        if {$late eq "" || $arrival > [lindex $late 1]} {
            set late [list [get_full_name $pin] $arrival]
        }
        set levels [clock_levels [[sta::sta_to_db_pin $pin] getNet]]
        if {$levels <= 0} {
            incr untreed
        }
        lappend level_counts $levels
    }

    set count [llength $registers]
    result "${clock}_registers" [expr {$count > 0 && $untimed == 0}] \
        "$count registers, $untimed without a $clock arrival"
    if {$count == 0 || [llength $arrivals] == 0} continue

    lassign [span $level_counts] fewest most
    result "${clock}_tree" [expr {$untreed == 0 && $ideal == 0}] \
        [expr {$untreed || $ideal ? "no built tree: $untreed registers without a clock buffer above them, $ideal ideal" :
               "$fewest to $most buffer levels above every register"}]

    lassign [span $arrivals] low high spread
    set allowed [dict get $targets insertion]
    result "${clock}_insertion" [expr {$high <= $allowed}] \
        [format "%s %.3f to %.3f ns, %.1f ns allowed" $corner $low $high $allowed]
    set allowed [dict get $targets spread]
    result "${clock}_spread" [expr {$spread <= $allowed}] \
        [format "%s %.3f ns, %s %.3f to %s %.3f, %.2f ns allowed" $corner $spread \
            [lindex $early 0] [lindex $early 1] [lindex $late 0] [lindex $late 1] $allowed]

    # Macro clock pins are reported beside the registers, not judged
    set macro_pins 0
    set macro_arrivals {}
    foreach cell [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*" *] {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {![string match {[AB]_CLK} [get_property $pin lib_pin_name]]} continue
            incr macro_pins
            set measured [insertion $pin]
            if {[llength $measured] && [lindex $measured 0] eq $clock} {
                lappend macro_arrivals [lindex $measured 2]
            }
        }
    }
    if {[llength $macro_arrivals]} {
        lassign [span $macro_arrivals] low high
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        puts [format "NOTE  %-22s %s %d of %d macro clock pins, %.3f to %.3f ns, register mean %.3f ns" \
            "${clock}_macros" $corner [llength $macro_arrivals] $macro_pins $low $high $mean]
    }
}

if {$failures} {
    puts "check_clocks: $failures checks failed"
    exit 1
}
puts "check_clocks: all checks passed"
