# Netlists for the equivalence check

source [file dirname [info script]]/../flow/common.tcl
read_db $::env(EQUIV_DB)
set block [ord::get_db_block]
set out $::env(EQUIV_OUT)

# Leave out cells without signal pins, such as taps
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set signals [lmap mterm [$master getMTerms] { if {[$mterm getSigType] in {POWER GROUND}} continue; set mterm }]
    if {![llength $signals] && [$master getName] ni $physical} { lappend physical [$master getName] }
}
puts "left out: $physical"
write_verilog -remove_cells $physical $out/stitched.v

# Drop the scan outputs, which the RTL ties off, from a copy
set removed 0
foreach bterm [$block getBTerms] {
    if {[string match $::env(EQUIV_REMOVE) [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
        incr removed
    }
}
if {!$removed} { error "no port matches $::env(EQUIV_REMOVE)" }
puts "removed $removed ports matching $::env(EQUIV_REMOVE)"
write_verilog -remove_cells $physical $out/netlist.v
