# ------------------------------------------------------------------
# check_synth.tcl     kept cells and cell count after synthesis
# ------------------------------------------------------------------

read_db $::env(SYNTH_ODB)
set block [ord::get_db_block]
set failures 0

proc fail {message} {
    upvar #0 failures failures
    puts "FAIL  $message"
    incr failures
}

# ------------------------------------------------------------------
# Cell count
# ------------------------------------------------------------------

set cells   0
set buffers 0
set area    0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    incr cells
    if {[string match sg13g2_buf_* [$master getName]]} {
        incr buffers
        continue
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
}
puts [format "cells            %6d" $cells]
puts [format "buffers          %6d" $buffers]
puts [format "cells w/o buffers %5d" [expr {$cells - $buffers}]]
puts [format "area w/o buffers %9.0f um2" $area]

# ------------------------------------------------------------------
# ACS tie_in nets
# ------------------------------------------------------------------

# Each compare-select takes tie_in from its own kept tie-low cell.
# The respin moves these nets to spare tie-high cells, so each must
# survive synthesis as a tie cell driving ACS logic.
set tie_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] ne "sg13g2_tielo"} continue
    if {![string match acs_unit.* $name]} continue
    if {[string match *spare* $name]} continue
    set output [$inst findITerm L_LO]
    set net [$output getNet]
    if {$net eq "NULL"} {
        fail "$name drives no net"
        continue
    }
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$loads < 1} {
        fail "$name tie_in net [$net getName] has no load"
        continue
    }
    incr tie_cells
}
puts [format "acs tie_in cells %6d" $tie_cells]
if {$tie_cells == 0} {
    fail "no kept tie_in cell in acs_unit"
}

# ------------------------------------------------------------------
# Spare islands
# ------------------------------------------------------------------

set kinds {inv nand2 nor2 and2 or2 nor4 nand4 xor2 mux2 a21oi a22oi tiehi tielo dfrbp}
set islands [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(spare_island_\d+|acs_unit\.acs_spare_island)\.} [$inst getName] -> island]} continue
    dict lappend islands $island [[$inst getMaster] getName]
}
for {set index 0} {$index < 16} {incr index} {
    set island [format spare_island_%02d $index]
    if {![dict exists $islands $island]} {
        fail "$island is missing"
    }
}
if {![dict exists $islands acs_unit.acs_spare_island]} {
    fail "acs_unit.acs_spare_island is missing"
}
# The ACS island holds a tie-high for each compare-select, for the
# respin, and a smaller set of gates.
set acs_kinds {inv nand2 nor2 xor2 mux2 tiehi dfrbp}
dict for {island masters} $islands {
    set wanted [expr {[string match acs_unit.* $island] ? $acs_kinds : $kinds}]
    foreach kind $wanted {
        if {[lsearch -glob $masters "sg13g2_${kind}_*"] < 0 && [lsearch $masters "sg13g2_$kind"] < 0} {
            fail "$island has no $kind cell"
        }
    }
}
if {[dict exists $islands acs_unit.acs_spare_island]} {
    set tie_highs [llength [lsearch -all [dict get $islands acs_unit.acs_spare_island] sg13g2_tiehi]]
    puts [format "acs spare tiehi  %6d" $tie_highs]
    if {$tie_highs < $tie_cells} {
        fail "acs_unit.acs_spare_island has $tie_highs tie-high cells for $tie_cells compare-selects"
    }
}
puts [format "spare islands    %6d" [dict size $islands]]

if {$failures} {
    puts "synthesis check: $failures failures"
    exit 1
}
puts "synthesis check: pass"
