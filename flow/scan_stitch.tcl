# Scan stitch by location

source [file dirname [info script]]/common.tcl
open_stage 4_global_place

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Remove a net that drives nothing, with the cells that drive only it, back to their inputs
proc remove_dead {block net} {
    if {[llength [$net getBTerms]]} return
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    odb::dbNet_destroy $net
    if {$driver eq "NULL"} return
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} return
    }
    set inputs [lmap iterm [$driver getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        $iterm getNet
    }]
    odb::dbInst_destroy $driver
    foreach input $inputs { remove_dead $block $input }
}

# Order a chain in bands of rows, west to east and back
proc serpentine {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {int($y / $band)}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key [$inst getName] $inst]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] { lindex $item 3 }
}

# Split each clock's scan flops among its chains by x, so that a chain covers one part of the die
set first_port [expr {[info exists scan_first_port] ? $scan_first_port : 0}]
set band [expr {round(2.16 * $dbu)}]
set chain $first_port
set report [open $results/scan_chains.rpt w]
puts $report "chain clock length first last"
set clocks {}
foreach clock $scan_clocks { if {$clock ni $clocks} { lappend clocks $clock } }
foreach clock $clocks {
    set count [llength [lsearch -all $scan_clocks $clock]]
    set flops [lmap cell [all_registers -clock [get_clocks $clock] -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        set inst
    }]
    set flops [lmap item [lsort -integer -index 0 [lmap inst $flops { list [lindex [$inst getLocation] 0] $inst }]] { lindex $item 1 }]
    set size [expr {int(ceil([llength $flops] / double($count)))}]
    for {set part 0} {$part < $count} {incr part} {
        set members [serpentine [lrange $flops [expr {$part * $size}] [expr {($part + 1) * $size - 1}]] $band]

        # Keep a synchronizer's first stage off the end of the chain
        while {[llength $members] > 1 && [string match $sync_first_stage [[lindex $members end] getName]]} {
            set members [linsert [lrange $members 0 end-1] end-1 [lindex $members end]]
        }

        # Wire scan_in, each QN to the next SI, and the last QN to scan_out
        set previous [port_net $block "scan_in\[$chain\]"]
        foreach inst $members {
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block [$inst getName]__scan_q]
                [$inst findITerm QN] connect $previous
            }
        }
        set out [$block findBTerm "scan_out\[$chain\]"]
        set tied [$out getNet]
        if {$tied ne "NULL"} {
            $out disconnect
            remove_dead $block $tied
        }
        $out connect $previous
        puts "chain $chain on $clock: [llength $members] flops"
        puts $report "$chain $clock [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]"
        incr chain
    }
}
close $report
save_stage 5_scan_stitch
