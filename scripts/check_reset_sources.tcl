# ------------------------------------------------------------------
# check_reset_sources.tcl     reset source of the macro control registers
# ------------------------------------------------------------------

# Reads CHECK_NETLIST (default the synthesized netlist) with top module
# CHECK_TOP. Every macro prints one line; any failure, or anything that
# cannot be read, exits non-zero.

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow"}]
set netlist   [expr {[info exists ::env(CHECK_NETLIST)] ? $::env(CHECK_NETLIST) : "$build_dir/synth/downham_dsp.v"}]
set top       [expr {[info exists ::env(CHECK_TOP)] ? $::env(CHECK_TOP) : "downham_dsp"}]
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
    puts "check_reset_sources: cannot continue"
    exit 1
}

# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

if {![file readable $netlist]} {
    stop "input                  cannot read $netlist"
}
foreach variable {PLATFORM_DIR ADDITIONAL_LEFS SLOW_LIB_FILES} {
    if {![info exists ::env($variable)]} {
        stop "input                  $variable is not set"
    }
}
if {[catch {
    read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
    read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }
    foreach lib $::env(SLOW_LIB_FILES) {
        read_liberty $lib
    }
    read_verilog $netlist
    link_design $top
} message]} {
    stop "input                  $netlist: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    stop "input                  $netlist holds no design"
}
puts "check_reset_sources: $netlist, top $top"
puts "check_reset_sources: rule: every register that reaches a macro's enable or address pins takes its"
puts "check_reset_sources: reset, through buffers only, from the core reset synchronizer or has no reset,"
puts "check_reset_sources: and every enable that is not tied reaches a register on that reset"

# ------------------------------------------------------------------
# Cell kinds
# ------------------------------------------------------------------

set kinds [dict create]

proc kind {inst} {
    global kinds
    set master [$inst getMaster]
    set name [$master getName]
    if {![dict exists $kinds $name]} {
        set cell [lindex [get_lib_cells -quiet */$name] 0]
        if {[$master isBlock]} {
            set kind macro
        } elseif {$cell eq ""} {
            set kind unknown
        } elseif {[string match sg13g2_tie* $name]} {
            set kind tie
        } elseif {[get_property $cell is_buffer]} {
            set kind buffer
        } else {
            set kind logic
            foreach pin [get_lib_pins -of_objects $cell] {
                if {[get_property $pin is_register_clock]} {
                    set kind register
                }
            }
        }
        dict set kinds $name $kind
    }
    return [dict get $kinds $name]
}

proc net_driver {net} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        return [list cell [$driver getInst]]
    }
    set bterm [lindex [$net getBTerms] 0]
    if {$bterm ne ""} {
        return [list port [$bterm getName]]
    }
    return [list undriven [$net getName]]
}

# The first registers behind a net, through every logic cell. Ports,
# macros and undriven nets met on the way are returned as well, ties
# are dropped.
proc first_registers {net} {
    set found {}
    set queue [list $net]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        lassign [net_driver $net] type object
        if {$type ne "cell"} {
            lappend found [list $type $object]
            continue
        }
        set kind [kind $object]
        if {$kind eq "tie"} continue
        if {$kind in {register macro unknown}} {
            lappend found [list $kind $object]
            continue
        }
        foreach iterm [$object getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend queue [$iterm getNet]
            }
        }
    }
    return $found
}

# The net above a reset pin once its buffers are passed
proc reset_root {net} {
    while {1} {
        lassign [net_driver $net] type object
        if {$type ne "cell" || [kind $object] ne "buffer"} {
            return $net
        }
        foreach iterm [$object getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
}

# ------------------------------------------------------------------
# Core reset source
# ------------------------------------------------------------------

# A reset net is the core reset when it is the output stage of the
# core reset synchronizer, or logic whose only register is that stage
# and whose only ports are the reset pin and test_mode (the bypass).
set release_stage ""
foreach inst [$block getInsts] {
    if {[regexp {^core_reset_synchronizer\.release_stage} [$inst getName]] && [kind $inst] eq "register"} {
        set release_stage $inst
    }
}
if {$release_stage eq ""} {
    stop "source                 no core_reset_synchronizer.release_stage register"
}

set source_verdicts [dict create]

proc core_reset {net} {
    global source_verdicts release_stage
    if {[dict exists $source_verdicts $net]} {
        return [dict get $source_verdicts $net]
    }
    lassign [net_driver $net] type object
    set verdict 0
    if {$type eq "cell" && $object eq $release_stage} {
        set verdict 1
    } elseif {$type eq "cell" && [kind $object] eq "logic"} {
        set verdict 1
        set stages 0
        foreach item [first_registers $net] {
            lassign $item what object
            if {$what eq "register" && $object eq $release_stage} {
                incr stages
            } elseif {!($what eq "port" && $object in {core_rst_n test_mode})} {
                set verdict 0
            }
        }
        if {$stages == 0} {
            set verdict 0
        }
    }
    dict set source_verdicts $net $verdict
    return $verdict
}

proc describe {net} {
    lassign [net_driver $net] type object
    if {$type eq "cell"} {
        return "[$net getName] from [[$object getMaster] getName] [$object getName]"
    }
    return "$type $object"
}

# ------------------------------------------------------------------
# Macro enable and address registers
# ------------------------------------------------------------------

set macros 0
set source_nets [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr macros

    set registers [dict create]
    set faults {}
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![regexp {^[AB]_(MEN|WEN|REN|ADDR)} $pin -> function]} continue
        if {[$iterm getNet] eq "NULL"} {
            lappend faults "$pin open"
            continue
        }
        set reset_registers 0
        set found [first_registers [$iterm getNet]]
        foreach item $found {
            lassign $item type object
            if {$type ne "register"} {
                lappend faults "$pin from $type [expr {$type in {port undriven} ? $object : [$object getName]}]"
                continue
            }
            dict set registers [$object getName] $object
            set reset [$object findITerm RESET_B]
            if {$reset ne "NULL" && [$reset getNet] ne "NULL" && [core_reset [reset_root [$reset getNet]]]} {
                incr reset_registers
            }
        }
        if {$function ne "ADDR" && [llength $found] && $reset_registers == 0} {
            lappend faults "$pin reaches no register on the core reset"
        }
    }

    # Each register's set and reset pins
    set on_core_reset 0
    set unreset [dict create]
    dict for {name register} $registers {
        set pins 0
        set bad {}
        foreach pin_name {RESET_B SET_B} {
            set iterm [$register findITerm $pin_name]
            if {$iterm eq "NULL"} continue
            incr pins
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                lappend bad "$name $pin_name open"
                continue
            }
            set root [reset_root $net]
            lassign [net_driver $root] type object
            if {$type eq "cell" && [[$object getMaster] getName] eq "sg13g2_tiehi"} {
                incr pins -1
            } elseif {[core_reset $root]} {
                dict set source_nets [$root getName] 1
            } else {
                lappend bad "$name $pin_name from [describe $root]"
            }
        }
        if {[llength $bad]} {
            lappend faults {*}$bad
        } elseif {$pins == 0} {
            regsub {(\\?\[\d+\\?\])*(\$.*)?$} $name {} stem
            dict set unreset $stem 1
        } else {
            incr on_core_reset
        }
    }

    set count [dict size $registers]
    set wrapper [lindex [split [$inst getName] .] 0]
    if {[llength $faults]} {
        result $wrapper 0 "$count registers, [llength $faults] faults: [join [lrange $faults 0 3] {; }]"
    } else {
        set detail "$count registers, $on_core_reset on the core reset, [expr {$count - $on_core_reset}] without reset"
        if {[dict size $unreset]} {
            append detail " ([join [lrange [lsort [dict keys $unreset]] 0 3] {, }])"
        }
        result $wrapper [expr {$count > 0}] $detail
    }
}

result macros [expr {$macros > 0}] [expr {$macros == 1 ? "1 macro" : "$macros macros"}]
if {[dict size $source_nets]} {
    puts "check_reset_sources: core reset nets [join [dict keys $source_nets] {, }]"
}

if {$failures} {
    puts "check_reset_sources: $failures checks failed"
    exit 1
}
puts "check_reset_sources: all checks passed"
