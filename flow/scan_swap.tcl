# Scan flop swap

source [file dirname [info script]]/common.tcl
open_stage 2_power

set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable net, which drives the clock gates' test enable
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# Replace each flop by its scan twin under the same name, since the twin has more pins than swapMaster allows
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $name -> edge size vt]} continue
    set twin [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} { error "no scan twin for $name" }
    set inst_name [$inst getName]
    set nets [lmap pin {D CLK QN} { [$inst findITerm $pin] getNet }]
    set scan [odb::dbInst_create $block $twin ${inst_name}__scan]
    foreach pin {D CLK QN} net $nets {
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan rename $inst_name
    incr swapped
}

# Stop on any flop left without a twin
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master isSequential] && ![string match SDF* [$master getName]] && ![string match ICG* [$master getName]]} {
        error "flop [$inst getName] ([$master getName]) has no scan twin"
    }
}
puts "swapped $swapped flops to scan flops"

# Join the new flops' supply pins to the grid
global_connect
save_stage 3_scan_swap
