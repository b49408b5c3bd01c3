# Netlists for the equivalence check, spare cells cut out

source [file dirname [info script]]/equiv.tcl

# Cut the spare cells out of the copy and hold each chain net that a spare flop drove at 0
# With scan_en held at 0 such a net reaches only unselected scan inputs, and the spare comparison checks that.
set low [[ord::get_db] findMaster TIELOx1_ASAP7_75t_SL]
set driven {}
set cut 0
foreach inst [$block getInsts] {
    if {![string match $::env(EQUIV_SPARES) [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        $net setDoNotTouch 0
        if {[$iterm isOutputSignal]} { lappend driven $net }
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr cut
}
if {!$cut} { error "no cell matches $::env(EQUIV_SPARES)" }

set held 0
foreach net $driven {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
        continue
    }
    set tie [odb::dbInst_create $block $low equiv_spare_low_$held]
    [$tie findITerm L] connect $net
    incr held
}
puts "cut out $cut spare cells, $held chain nets held at 0"
write_verilog -remove_cells $physical $out/netlist.v
